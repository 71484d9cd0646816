#!/usr/bin/env bash
# usage: tests/bench/runs.sh, from the project root; BENCH_CONFIG names another sign-off configuration
set -euo pipefail

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# runs of the same bench that sign-off leaves to the mutant check
# The tables may stand in an included file, so every include is followed, each a path from the
# project root as sign-off reads it.
BENCH_CONFIG=${BENCH_CONFIG:-signoff/hopacq.toml} python3 - <<'PYTHON'
import os
import sys
import tomllib


def tables(path, seen):
    if path in seen:
        sys.exit(f"runs.sh: {path} includes itself")
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"runs.sh: cannot read {path}: {error}")
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    if not isinstance(included, list) or not all(isinstance(name, str) for name in included):
        sys.exit(f"runs.sh: {path}: include is neither a path nor a list of paths")
    found = list(config.get("extra_bench", []))
    for name in included:
        found += tables(os.path.normpath(name), seen | {path})
    return found


config = os.environ["BENCH_CONFIG"]
for bench in tables(os.path.normpath(config), frozenset()):
    if bench["top"] == "hopacq_tb":
        print("\n".join(bench["plusargs"]))
PYTHON
