"""Items and the closing verdict of a check"""

import sys


class Verdict:
    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        return ok

    def stop(self, text):
        """End at once on something that keeps the check from running."""
        print(f"FAIL {self.title}: {text}", flush=True)
        print(f"FAIL {self.title}", flush=True)
        sys.exit(1)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        if self.failed or not self.passed:
            print(f"FAIL {self.title}")
            sys.exit(1)
        print(f"PASS {self.title}")
        sys.exit(0)


def progress(text):
    print(text, flush=True)
