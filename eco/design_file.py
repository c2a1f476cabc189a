#!/usr/bin/env python3

import argparse
import json
from pathlib import Path

COPIED = ("rtl/", "model/", "tb/")


def moved(path, prefix):
    if path.startswith(COPIED):
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--run", action="append", default=[])
    args = parser.parse_args()

    design = json.loads(Path(args.base).read_text())
    prefix = args.prefix.rstrip("/")
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["model"] = moved(design["model"], prefix)
    bench = design["bench"]
    bench["files"] = [moved(path, prefix) for path in bench["files"]]
    bench["inc"] = [moved(path, prefix) for path in bench.get("inc", [])]
    for run in args.run:
        plusarg = f"+{run}"
        if plusarg not in bench["plusargs"]:
            bench["plusargs"].append(plusarg)

    missing = [path for path in design["files"] + bench["files"] if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"missing in the patched copy: {' '.join(missing)}")
    Path(args.out).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
