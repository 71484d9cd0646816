#!/usr/bin/env bash
set -euo pipefail

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
