#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh  Bounded equivalence of one changed unit with the mode held
# ----------------------------------------------------------------------------
# usage: equiv.sh UNIT DEPTH OUT_DIR [MODE]
set -u

unit=$1
depth=$2
out=$3
mode=${4:-0}

frozen=$PWD/rtl
patched=$PWD/build/eco/src/rtl
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# ---------------------------------------------------------------- unit setup
# region_buffer is unchanged, so it is cut out and its ports are compared,
# which keeps the SRAM out of the proof. The frame builder has no mode
# port, and its environment keeps the marker out of the region words.
environment=""
tie_mode=1
case $unit in
    region_unit)
        files="region_arbiter.sv cluster_builder.sv sram_2p_256x16.sv region_buffer.sv region_unit.sv"
        top=region_unit ;;
    strobe_manager)
        files="strobe_manager.sv"
        top=strobe_manager ;;
    frame_builder)
        files="frame_builder.sv"
        top=frame_builder_environment
        environment=$PWD/eco/frame_builder_environment.sv
        tie_mode=0 ;;
    *)
        echo "EQUIV FAIL: no setup for unit $unit"
        exit 1 ;;
esac

read_unit() {
    local list=""
    for file in $files; do
        list="$list $1/$file"
    done
    echo "read_liberty -lib $sram_lib"
    echo "read_slang -G STROBE_SLOTS=4 --keep-hierarchy --top $top $list $environment"
    echo "hierarchy -top $top"
    echo "chformal -remove"
    echo "proc"
    if [ $unit = region_unit ]; then
        echo "setattr -mod -set keep_hierarchy 1 region_buffer*"
        echo "flatten"
        echo "expose -evert $top/u_buffer"
        echo "hierarchy -top $top"
    else
        echo "flatten"
    fi
    echo "opt_clean"
}

# ---------------------------------------------------------------- script
mkdir -p $out
script=$out/$unit.ys
log=$out/$unit.log
{
    read_unit $frozen
    echo "async2sync"
    echo "rename $top gold"
    echo "design -stash gold"

    read_unit $patched
    if [ $tie_mode = 1 ]; then
        echo "delete -port $top/truncation_mode"
        echo "connect -set truncation_mode 1'b$mode"
    fi
    echo "async2sync"
    echo "rename $top gate"
    echo "design -stash gate"

    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter"
    echo "hierarchy -top miter"
    echo "opt -fast"
    echo "sat -verify -seq $depth -set-at 1 in_rst_n 0 -set-init-zero -prove trigger 0 -show-ports miter"
} > $script

# ---------------------------------------------------------------- run
yosys -q -l $log -s $script > /dev/null 2>&1
status=$?
if [ $status = 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" $log; then
    echo "EQUIV PASS: $unit equals the frozen RTL for $depth cycles from reset, mode $mode"
    exit 0
fi
if grep -q "SAT proof finished - model found: FAIL" $log; then
    echo "EQUIV FAIL: $unit differs from the frozen RTL within $depth cycles, mode $mode (see $log)"
else
    echo "EQUIV FAIL: $unit check did not finish, status $status (see $log)"
fi
exit 1
