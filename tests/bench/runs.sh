#!/usr/bin/env bash
set -euo pipefail

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# runs of the same bench that sign-off leaves to the mutant check
python3 - <<'PYTHON'
import tomllib
path = "signoff/hopacq.toml"
while path:
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    for bench in config.get("extra_bench", []):
        if bench["top"] == "hopacq_tb":
            print("\n".join(bench["plusargs"]))
    path = config.get("include")
PYTHON
