#!/usr/bin/env bash
# usage: tools/reset_x.sh rtl|netlist|test
# Poppy runs four-state and starts every register and UDP at X unless --x-initial, -initreg or
# --two-state says otherwise, so none of them is given here; the testbench's probe checks it.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mode=${1:-rtl}
build=$root/build/checks/reset_x
threads=${THREADS:-3}
: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "FAIL reset x: $*"
  exit 1
}

# file list: kit models, then the design, then the testbench
write_files() {
  local list=$1
  shift
  {
    echo "+define+FUNCTIONAL"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in 2P_256x32 1P_256x32 1P_256x16 1P_64x64; do
      echo "$sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
    done
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    printf '%s\n' "$@"
    echo "$root/tb/reset_x_tb.sv"
  } > "$list"
}

rtl_files() {
  jq -r '.files[]' design.json | sed "s|^|$root/|"
}

# run NAME FILE_LIST [OPTION...]: sets status and log
run() {
  local name=$1 list=$2
  shift 2
  log=$build/$name/sim.log
  status=0
  poppy sim "$@" -f "$list" --top reset_x_tb --threads "$threads" --build-threads "$threads" \
    --cache "$build/cache" > "$log" 2>&1 || status=$?
  grep -v '^- ' "$log" | grep -v 'has no time unit' | tail -12
}

passed() {
  [[ $status -eq 0 ]] && grep -qx 'RESET X PASS' "$log"
}

case $mode in
  rtl)
    mkdir -p "$build/rtl"
    mapfile -t files < <(rtl_files)
    [[ ${#files[@]} -gt 0 ]] || fail "design.json lists no RTL"
    write_files "$build/rtl/files.f" "${files[@]}"
    run rtl "$build/rtl/files.f"
    passed || fail "RTL, exit $status, see $log"
    echo "PASS reset x: RTL"
    ;;

  netlist)
    read -r -a netlists <<< "${RESET_X_NETLISTS:?RESET_X_NETLISTS names the final netlists}"
    for netlist in "${netlists[@]}"; do
      [[ -r $netlist ]] || fail "cannot read $netlist"
    done
    mkdir -p "$build/netlist"
    write_files "$build/netlist/files.f" "+define+NETLIST" "${netlists[@]}"
    run netlist "$build/netlist/files.f" -nospecify
    passed || fail "final netlist, exit $status, see $log"
    echo "PASS reset x: final netlist"
    ;;

  test)
    # s_axi_bvalid loses its reset; with s_axi_bready low it stays X
    mkdir -p "$build/test/rtl"
    original=rtl/regs.sv
    mutant=$build/test/rtl/regs.sv
    sed "/^[[:space:]]*s_axi_bvalid[[:space:]]*<=[[:space:]]*1'b0[[:space:]]*;[[:space:]]*$/d" "$original" > "$mutant"
    removed=$(diff "$original" "$mutant" | grep -c '^<' || true)
    [[ $removed -eq 1 ]] || fail "the edit of $original removed $removed lines, not 1"
    mapfile -t files < <(rtl_files | sed "s|^$root/$original\$|$mutant|")
    printf '%s\n' "${files[@]}" | grep -qx "$mutant" || fail "$original is not in design.json"
    write_files "$build/test/files.f" "${files[@]}"
    run test "$build/test/files.f"
    passed && fail "the bench passed a design whose s_axi_bvalid has no reset"
    grep -q '^FAIL s_axi_bvalid unknown' "$log" || fail "the bench failed, but not on s_axi_bvalid, see $log"
    echo "PASS reset x test: s_axi_bvalid without reset is caught"

    # registers set to 0 at the start must trip the probe
    mkdir -p "$build/test/zero"
    mapfile -t files < <(rtl_files)
    write_files "$build/test/zero/files.f" "${files[@]}"
    run test/zero "$build/test/zero/files.f" --x-initial 0
    passed && fail "the bench passed with registers starting at 0"
    grep -q 'registers do not start unknown' "$log" || fail "the probe did not report the zero start, see $log"
    echo "PASS reset x test: a zero start is caught by the probe"
    ;;

  *)
    fail "unknown mode $mode (rtl, netlist or test)"
    ;;
esac
