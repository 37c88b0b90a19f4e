"""Write the design description of the patched copy (releases 1.2 and 1.3).

Reads the project's design.json and points every source, bench, specification and model path at the
patched copy where the copy holds that file; other paths (bench data, macro models) stay as they are.
Generated file: build/eco/src/design.json.
"""
import argparse
import json
import os
import sys


def relocate(path, src):
    candidate = os.path.join(src, path)
    return candidate if os.path.isfile(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--src", required=True, help="root of the patched copy, relative to the project")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    moved = 0
    for key in ("files",):
        design[key] = [relocate(path, args.src) for path in design[key]]
    design["bench"]["files"] = [relocate(path, args.src) for path in design["bench"]["files"]]
    for key in ("spec", "model"):
        design[key] = relocate(design[key], args.src)
    for path in design["files"] + design["bench"]["files"] + [design["spec"], design["model"]]:
        moved += path.startswith(args.src)
    if moved == 0:
        sys.exit("design_json: no path of the design points at the patched copy")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {args.out}, {moved} paths in {args.src}")


if __name__ == "__main__":
    main()
