#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""

# The sign-off runs from the project's root, so the RTL, bench, case folder
# and model of a copy are named by their paths below the root. The
# specification and the flow's files stay those of the project.

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: relocate_design.py COPY_DIR OUTPUT", file=sys.stderr)
        return 2
    copy_dir, output = sys.argv[1].rstrip("/"), sys.argv[2]
    with open(f"{copy_dir}/design.json") as file:
        design = json.load(file)

    # Point the sources into the copy
    design["files"] = [f"{copy_dir}/{path}" for path in design["files"]]
    design["inc"] = [f"{copy_dir}/{path}" for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [f"{copy_dir}/{path}" for path in bench["files"]]
    bench["inc"] = [f"{copy_dir}/{path}" for path in bench["inc"]]
    bench["data"] = [f"{copy_dir}/{path}" for path in bench["data"]]
    design["model"] = f"{copy_dir}/{design['model']}"

    with open(output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"relocate_design: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs in {copy_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
