#!/usr/bin/env python3
"""Design descriptions of a patched copy"""

import glob
import json
import os
import sys


def main(copy):
    # signoff and the benches read every relative path from the folder that they run in, the project's root, so
    # the copy's files are named in full and each bench run is given the copy's case folder with +cases
    prefix = os.path.abspath(copy)

    def moved(path):
        return os.path.join(prefix, path) if os.path.exists(os.path.join(copy, path)) else path

    for name in ["design.json"] + sorted(glob.glob("designs/*.json", root_dir=copy)):
        path = os.path.join(copy, name)
        with open(path) as f:
            design = json.load(f)

        # Point the sources, documents and constraints at the copy
        for key in ("files", "inc"):
            design[key] = [moved(item) for item in design.get(key) or []]
        for key in ("spec", "model"):
            if design.get(key):
                design[key] = moved(design[key])
        flow = design.get("flow") or {}
        if flow.get("config"):
            flow["config"] = moved(flow["config"])
        flow["sdc"] = [moved(item) for item in flow.get("sdc") or []]

        # Point the bench at the copy and its cases
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [moved(item) for item in bench.get(key) or []]
        if len(bench["data"]) != 1:
            sys.exit(f"{path}: the bench needs exactly one case folder, not {len(bench['data'])}")
        bench["plusargs"] = [f"{run} +cases={bench['data'][0]}" for run in bench.get("plusargs") or [""]]

        with open(path, "w") as f:
            json.dump(design, f, indent=2)
            f.write("\n")
        print(f"relocate: {name} names {len(design['files'])} sources and {len(bench['plusargs'])} bench runs "
              f"under {prefix}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: relocate_design.py COPY")
    main(sys.argv[1])
