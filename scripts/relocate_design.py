#!/usr/bin/env python3
# Design description of a patched copy
"""Point a copied design.json at the copy's RTL, bench, cases and model.

Constraints, flow settings and the specification stay at the repository's own paths, since
a patch of the design leaves the first two as they are and the specification covers every
release. Each bench run also reads its cases from the copy.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the copy, rewritten in place")
    parser.add_argument("--copy", required=True, help="the copy's folder, relative to the repository")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)

    def moved(path):
        return "%s/%s" % (options.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = ["%s +cases=%s" % (arguments, moved("tests/cases")) for arguments in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    with open(options.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("relocate_design: %s now reads %d RTL files and %d bench runs from %s"
          % (options.design, len(design["files"]), len(bench["plusargs"]), options.copy))


if __name__ == "__main__":
    main()
