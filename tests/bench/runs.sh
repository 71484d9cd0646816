#!/usr/bin/env bash
set -euo pipefail

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# runs of the same bench that sign-off leaves to the mutant check
python3 - <<'PYTHON'
import tomllib
with open("signoff/hopacq.toml", "rb") as stream:
    config = tomllib.load(stream)
for bench in config.get("extra_bench", []):
    if bench["top"] == "hopacq_tb":
        print("\n".join(bench["plusargs"]))
PYTHON
