#!/usr/bin/env bash
# ============================================================================
# run_reset_reach.sh : netlist of the top for reset_reach.py, and the check
# ============================================================================
#
# usage: run_reset_reach.sh OUT_DIR rtl LANE_RTL TOP_RTL...
#        run_reset_reach.sh OUT_DIR netlist NETLIST LANE_LIBERTY
#
# rtl: Yosys elaborates the top's SystemVerilog with the lane as a black box
# whose ports are taken from LANE_RTL, and maps it to its single-bit cells.
# netlist: Yosys reads a gate-level netlist of the top with the ASAP7 cells'
# functions from the kit's typical-corner Liberty files and the lane's
# ports from its Liberty view, and flattens the cells. Either way the
# netlist goes to reset_reach.py, which follows the asynchronous outputs of
# both reset synchronizers (core_rst_async and reg_rst_async).

set -euo pipefail

out=${1:?usage: run_reset_reach.sh OUT_DIR rtl|netlist ...}
mode=${2:?usage: run_reset_reach.sh OUT_DIR rtl|netlist ...}
shift 2
here=$(dirname "$0")
mkdir -p "$out"
script=$out/reach.ys

case $mode in
rtl)
    lane=${1:?rtl mode needs the lane RTL and the top RTL}
    shift
    [[ $# -gt 0 ]] || { echo "ERROR reset-reach: no top RTL given"; exit 2; }
    # The lane's port list, as a black box
    { echo '(* blackbox *)'
      awk '/^module edh_lane \(/ { p = 1 } p { print } p && /^\);/ { print "endmodule"; done = 1; exit }
           END { exit !done }' "$lane"
    } > "$out/edh_lane_stub.sv" || { echo "ERROR reset-reach: no port list of edh_lane in $lane"; exit 2; }
    {
        echo "read_slang --top grapnel_edh $out/edh_lane_stub.sv $*"
        echo "hierarchy -top grapnel_edh"
        echo "proc"
        echo "techmap"
        echo "opt_clean"
        # Each flip-flop takes the name of the register it holds
        echo "rename -wire t:\$_*DFF* t:\$_*DLATCH*"
        echo "flatten -noscopeinfo"
        echo "opt_clean"
        echo "write_json $out/netlist.json"
    } > "$script"
    ;;
netlist)
    netlist=${1:?netlist mode needs the netlist and the lane Liberty}
    lane_lib=${2:?netlist mode needs the lane Liberty}
    : "${FLOW_HOME:?FLOW_HOME is not set}"
    kit=$FLOW_HOME/platforms/asap7/lib/NLDM
    libs=()
    for vt in RVT LVT SLVT; do
        for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                     SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
            lib=$kit/asap7sc7p5t_$group
            [[ -f $lib ]] || { echo "ERROR reset-reach: no $lib"; exit 2; }
            libs+=("$lib")
        done
    done
    for file in "$netlist" "$lane_lib"; do
        [[ -f $file ]] || { echo "ERROR reset-reach: no $file"; exit 2; }
    done
    # Functional mode: every pin on scan_en, and every scan flip-flop's SI
    # pin, is tied low, so that a flip-flop's load on the next one's SI pin
    # in its chain does not count. With SE low the kit's scan flip-flops
    # take D alone, but Yosys's cells of their functions keep SI in the
    # cone of the stored value (seen on T41's final netlist).
    sed -e 's/\(\.[A-Za-z0-9_]*\)(scan_en)/\1(1'"'"'b0)/g' -e 's/\.SI([^)]*)/.SI(1'"'"'b0)/g' \
        "$netlist" > "$out/functional.v"
    {
        for lib in "${libs[@]}"; do
            echo "read_liberty -ignore_miss_func $lib"
        done
        echo "read_liberty -lib $lane_lib"
        echo "read_verilog $out/functional.v"
        echo "hierarchy -top grapnel_edh"
        echo "flatten -noscopeinfo"
        echo "opt_expr"
        echo "opt_clean"
        echo "write_json $out/netlist.json"
    } > "$script"
    ;;
*)
    echo "ERROR reset-reach: mode '$mode' is not rtl or netlist"
    exit 2
    ;;
esac

if ! yosys -q -l "$out/yosys.log" -s "$script" > /dev/null 2>&1; then
    tail -n 20 "$out/yosys.log"
    echo "ERROR reset-reach: Yosys failed, log in $out/yosys.log"
    exit 2
fi
python3 "$here/reset_reach.py" "$out/netlist.json" grapnel_edh core_rst_async reg_rst_async \
    | tee "$out/report.txt"
