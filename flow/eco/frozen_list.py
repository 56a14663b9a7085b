"""Keep the [frozen] exceptions of an ECO configuration equal to the cells
that the ECO removed.

    python3 flow/eco/frozen_list.py CONFIG.toml REMOVED.txt [--write]

Without --write it checks, and fails when the configuration names other
cells than the ECO removed.
"""

import re
import sys
import tomllib


def main():
    config, removed_path = sys.argv[1:3]
    write = "--write" in sys.argv[3:]
    removed = sorted(line.strip() for line in open(removed_path) if line.strip())
    text = open(config).read()
    listed = sorted(tomllib.loads(text).get("frozen", {}).get("except", []))
    if listed == removed:
        print("frozen: %s lists the %d cells that the ECO removed" % (config, len(removed)))
        return
    if not write:
        print("frozen: %s lists %d cells, the ECO removed %d (%d not listed, %d listed but kept)" %
              (config, len(listed), len(removed), len(set(removed) - set(listed)), len(set(listed) - set(removed))))
        sys.exit(1)
    names = ", ".join('"%s"' % name for name in removed)
    text = re.sub(r"(?m)^except = \[.*\]$", lambda match: "except = [%s]" % names, text)
    text = re.sub(r'(?m)(^figure = "cells_removed"\nmax = )\d+', lambda match: match.group(1) + str(len(removed)), text)
    open(config, "w").write(text)
    print("frozen: %s now lists the %d cells that the ECO removed" % (config, len(removed)))


if __name__ == "__main__":
    main()
