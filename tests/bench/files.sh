#!/usr/bin/env bash
# BENCH_RTL names a file of sources that replaces the design's own
set -euo pipefail

: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# kit models
echo "+define+FUNCTIONAL"
echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in 2P_256x32 1P_256x32 1P_256x16 1P_64x64; do
  echo "$sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
done
echo "$cells/sg13g2_udp.v"
echo "$cells/sg13g2_stdcell.v"

# design
if [[ -n "${BENCH_RTL:-}" ]]; then
  cat "$BENCH_RTL"
elif [[ -f design.json ]]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
else
  echo rtl/hopacq_pkg.sv
  for f in rtl/*.sv; do
    [[ $f == rtl/hopacq_pkg.sv ]] || echo "$f"
  done
fi

# bench
if [[ -f design.json ]]; then
  python3 -c 'import json; print("\n".join((json.load(open("design.json")).get("bench") or {}).get("files") or ["tb/hopacq_tb.sv"]))'
else
  echo tb/hopacq_tb.sv
fi
