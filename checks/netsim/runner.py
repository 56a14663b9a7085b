# Steps that the netlist simulation checks share

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
import threading
import time

import netlist

HERE = os.path.dirname(os.path.abspath(__file__))


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list and the plusargs are appended to it")
    parser.add_argument("--out", required=True, help="scratch folder of the run")
    parser.add_argument("--kit", nargs="+", default=[], help="cell and SRAM models of the kit")
    parser.add_argument("--case", help="bad case, CASE.edits and CASE.expected, which the check must fail")
    parser.add_argument("--timeout", type=int, default=300, help="seconds before the run counts as failed")
    parser.add_argument("--period-ns", type=float,
                        help="core clock period, passed to the bench as +period_ns")
    return parser


class Check:
    def __init__(self, name, tag, args):
        self.name = name
        self.tag = tag
        self.args = args
        self.edits = []
        self.expected = []
        os.makedirs(args.out, exist_ok=True)
        self.log_path = os.path.join(args.out, f"{name}.log")
        self.log = open(self.log_path, "w")
        if args.case:
            self.say(f"bad case {args.case}, which must fail")
            try:
                self.edits = netlist.read_edits(args.case + ".edits")
                with open(args.case + ".expected") as handle:
                    self.expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
            except (OSError, ValueError) as error:
                self.stop(f"cannot read the bad case: {error}")

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)
        self.log.write(f"{self.name}: {text}\n")
        self.log.flush()

    def stop(self, text):
        self.say(text)
        self.verdict(False)

    def source(self, path, level):
        """The netlist of a level as the run reads it, with the case's edits."""
        if not os.path.exists(path):
            self.stop(f"{path} does not exist")
        with open(path) as handle:
            text = handle.read()
        self.say(f"{level} netlist {path} (md5 {hashlib.md5(text.encode()).hexdigest()})")
        if any(edit[1] == level for edit in self.edits):
            try:
                text = netlist.apply_edits(text, level, self.edits, self.say)
            except (ValueError, KeyError, IndexError) as error:
                self.stop(f"the bad case cannot be applied: {error}")
            path = os.path.join(self.args.out, f"{level}_edited.v")
            with open(path, "w") as handle:
                handle.write(text)
        try:
            return path, netlist.Netlist(text)
        except (ValueError, IndexError) as error:
            self.stop(f"cannot read {path}: {error}")

    def simulate(self, bench, sources, plusargs=(), progress=()):
        """Run the bench; returns whether it passed by its own verdict and exit status."""
        files = list(sources) + list(self.args.kit) + [os.path.join(HERE, bench)]
        for path in files:
            if not os.path.exists(path):
                self.stop(f"{path} does not exist")
        listing = os.path.join(self.args.out, "files.f")
        with open(listing, "w") as handle:
            handle.write(f"+incdir+{os.path.abspath(self.args.out)}\n+incdir+{HERE}\n")
            for path in files:
                handle.write(os.path.abspath(path) + "\n")
        plusargs = list(plusargs)
        if self.args.period_ns is not None:
            plusargs.append(f"+period_ns={self.args.period_ns}")
        command = shlex.split(self.args.simulator) + [listing] + plusargs
        self.say("running " + " ".join(shlex.quote(word) for word in command))
        start = time.time()
        verdict = None
        lines = []
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        expired = threading.Event()

        def expire():
            expired.set()
            process.kill()

        timer = threading.Timer(self.args.timeout, expire)
        timer.start()
        try:
            for line in process.stdout:
                lines.append(line)
                self.log.write(line)
                if line.startswith(tuple(progress) + ("FAIL", self.tag)):
                    print(line, end="", flush=True)
                if line.startswith(self.tag + " PASS") and verdict is None:
                    verdict = True
                elif line.startswith(self.tag + " FAIL"):
                    verdict = False
            status = process.wait()
        finally:
            timer.cancel()
        self.lines = lines
        self.say(f"simulator exit status {status} after {time.time() - start:.0f} s")
        if expired.is_set():
            self.say(f"stopped after the time limit of {self.args.timeout} s")
            return None
        if verdict is None:
            self.say("the bench gave no verdict")
            tail = [line.rstrip() for line in lines[-15:]]
            for line in tail:
                print("  " + line, flush=True)
            return None
        return verdict and status == 0

    def finish(self, passed):
        """Close the run: a plain verdict, or for a bad case whether it was caught."""
        if not self.args.case:
            self.verdict(bool(passed))
        if passed is None:
            self.say("the bad case did not run to a verdict, so it shows nothing")
            self.verdict(False)
        if passed:
            self.say("the bad case passed")
            self.verdict(False)
        text = "".join(line for line in self.lines if line.startswith("FAIL"))
        missing = [key for key in self.expected if key not in text]
        for key in missing:
            self.say(f"expected failure not reported: {key}")
        if missing:
            self.verdict(False)
        self.say(f"the bad case failed with all {len(self.expected)} expected failures")
        self.verdict(True)

    def verdict(self, passed):
        word = "PASS" if passed else "FAIL"
        what = f"{self.name} on {os.path.basename(self.args.case)}" if self.args.case else self.name
        self.say(f"{word}: {what}")
        self.log.close()
        sys.exit(0 if passed else 1)
