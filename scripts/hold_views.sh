#!/bin/sh
# Usage: scripts/hold_views.sh LEVEL tree|tree_fast|signoff [MODE]
# For a top of release 1.1 or earlier, set BLOCK_EARLY_DERATE=0.90, as its
# tree step did.
set -e
level=$1
view=$2
mode=$3
build=${BUILD:-build}
dumps=${DUMPS:-build/hold_causes}
mkdir -p $dumps
export FLOW_HOME=/opt/orfs/flow PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 PDK_ROOT=/opt/pdk
platform=$PLATFORM_DIR

# Level environment, as in the Makefile
export LEVEL=$level SDC_DIR=flow/sdc RESULTS=$build/$level
if [ $level = stats_slice ]; then
  short=slice
  export MACRO_LEFS="$platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef"
  export MACRO_LIBS="$platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib"
  export TEST_PORTS="test_mode scan_en" BIST_MODE_PIN="bist_mode_q*/QN"
else
  short=top
  export MACRO_LEFS="$platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef $build/stats_slice/stats_slice.lef"
  export MACRO_LIBS="$platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib"
  export BLOCK_LIBS="$build/stats_slice/stats_slice_CORNER.lib"
  export TEST_PORTS="test_mode scan_en trst_n" BIST_MODE_PIN="u_mbist.bist_mode?_*/QN"
fi
export DUMP_SLACK=${DUMP_SLACK:-150}

case $view in
  tree|tree_fast)
    if [ $view = tree ]; then export CORNERS="slow fast"; else export CORNERS=fast; fi
    export DATABASE=$build/$level/4_cts.odb DUMP_PREFIX=$dumps/${short}_$view${CLOCK_WIRE_LAYER:+_$CLOCK_WIRE_LAYER}
    openroad -no_init -exit -threads ${THREADS:-4} flow/scripts/hold_tree_view.tcl > $DUMP_PREFIX.log 2>&1
    ;;
  signoff)
    run=$build/signoff/${level}_full
    export DATABASE=$run/layout/final.odb SPEF=$run/parasitics/FF.spef PROJECT_ROOT=$(dirname $build)
    export SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast SIGNOFF_MODE=$mode
    # The libraries and SDC files that sign-off read for this mode
    script=$run/timing/$mode/FF/sta.tcl
    export SIGNOFF_LIBS="$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' $script | tr -d '"')"
    export MODE_SDC="$(sed -n 's/^set ::so::sdc \[list \(.*\)\]$/\1/p' $script | tr -d '"')"
    export DUMP_PREFIX=$dumps/${short}_signoff_$mode
    openroad -no_init -exit -threads ${THREADS:-1} flow/scripts/hold_signoff_view.tcl > $DUMP_PREFIX.log 2>&1
    ;;
esac
grep -q "hold_path_dump: done" $DUMP_PREFIX.log
