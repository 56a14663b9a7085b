"""Write the design file of a level for an ECO: the level's own design file
with every RTL and testbench path moved into the ECO's patched copy.

    python3 flow/eco/design_json.py designs/nif_plane.json build/ECO/src OUT.json
"""

import json
import sys


def moved(path, source):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return source + "/" + path
    return path


def main():
    design_file, source, out = sys.argv[1:4]
    design = json.load(open(design_file))
    design["files"] = [moved(path, source) for path in design["files"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path, source) for path in bench["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"], source)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
