#!/bin/bash
# Scan-shift simulation of the stitched top with its slices
#   scan_shift_top.sh TOP_NETLIST TOP_CHAINS SLICE_NETLIST SLICE_CHAINS OUT_FOLDER
set -euo pipefail

top_netlist=$(realpath "$1")
top_chains=$(realpath "$2")
slice_netlist=$(realpath "$3")
slice_chains=$(realpath "$4")
folder=$5
here=$(cd "$(dirname "$0")" && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
slices=8
mkdir -p "$folder"
cd "$folder"

# Take the cell functions from the kit's Liberty, every Vt, with own clock gate models
echo "scan_shift_top: reading $top_netlist and $slice_netlist"
libraries=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        for file in "$kit"/asap7sc7p5t_${group}_${vt}_TT_nldm_*; do
            case $file in *FAKE*) continue ;; esac
            libraries="$libraries $file"
        done
    done
done
macros=""
for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
    macros="$macros $kit/$macro.lib"
done

# Flatten each level into gates but keep the slice a module of its own, compiled once for its eight copies
yosys -q -l flatten.log -p "
    read_liberty -ignore_miss_func $libraries
    read_verilog $here/scan_icg.v
    proc
    read_liberty -lib $macros
    read_verilog $slice_netlist
    read_verilog $top_netlist
    delete ibuf_slice/t:TAPCELL* ibuf_slice/t:FILLER* ibuf_slice/t:DECAP*
    delete ibuf_top/t:TAPCELL* ibuf_top/t:FILLER* ibuf_top/t:DECAP*
    hierarchy -top ibuf_top
    setattr -mod -set keep_hierarchy 1 ibuf_slice
    flatten
    write_verilog -noattr design.v
    select =A:blackbox
    write_verilog -noattr -blackboxes -selected macros.v
"
if ! grep -q "^module ibuf_slice" design.v; then
    echo "scan_shift_top: the slice module is missing from the flattened design"
    exit 1
fi

# Count each chain's flops: the top's own, then the same chain through every slice
lengths=""
for chain in 0 1 2 3 4 5 6 7; do
    top_count=$(awk -v chain=$chain '$1 == chain' "$top_chains" | wc -l)
    slice_count=$(awk -v chain=$chain '$1 == chain' "$slice_chains" | wc -l)
    if [ "$top_count" -eq 0 ] || [ "$slice_count" -eq 0 ]; then
        echo "scan_shift_top: chain $chain has no flops in $top_chains or $slice_chains"
        exit 1
    fi
    lengths="$lengths +length$chain=$((top_count + slices * slice_count))"
    echo "scan_shift_top: chain $chain has $top_count top flops and $slices x $slice_count slice flops"
done

# Read the functional period and the scan multicycles from the constraints
sdc=$here/../constraints/ibuf_top.sdc
sdc_number() {
    local found
    found=$(sed -n "$1" "$sdc")
    if [ "$(printf '%s\n' "$found" | grep -c '^[0-9][0-9.]*$')" -ne 1 ]; then
        echo "scan_shift_top: cannot read $2 from $sdc" >&2
        exit 1
    fi
    echo "$found"
}
period=$(sdc_number 's/^set period \[expr {\$mode eq "func" ? \([0-9]*\) : [0-9]*}\]$/\1/p' "the functional period")
test_share=$(sdc_number 's/^set test_budget \[expr {\([0-9.]*\) \* \$period}\]$/\1/p' "the test ports' input delay")
input_delay=$(awk -v share="$test_share" -v period="$period" 'BEGIN { printf "%d", share * period }')
scan_en_cycles=$(sdc_number 's/^ *set_multicycle_path \([0-9]*\) -setup -from \[get_ports scan_en\] -to \[get_clocks core_clk\]$/\1/p' "the multicycle on scan_en")
scan_in_cycles=$(sdc_number 's/^ *set_multicycle_path \([0-9]*\) -setup -to \$scan_inputs$/\1/p' "the multicycle on the scan inputs")
multicycles="+period_ps=$period +input_delay_ps=$input_delay +scan_en_cycles=$scan_en_cycles +scan_in_cycles=$scan_in_cycles"
echo "scan_shift_top: multicycles from the constraints $multicycles"

# Build and run in Verilator, which starts every flop at a random value
echo "scan_shift_top: compiling"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${NUM_CORES:-4}" \
    --x-assign unique --x-initial unique --top-module scan_shift_top_tb \
    "$here/scan_shift_top_tb.v" "$here/scan_multicycle_check.v" design.v macros.v -o scan_shift_top > verilator.log 2>&1 || { tail -20 verilator.log; exit 1; }
echo "scan_shift_top: simulating"
./obj_dir/scan_shift_top $lengths $multicycles ${SCAN_SHIFT_ARGS:-} +verilator+seed+7 +verilator+rand+reset+2 | tee simulation.log
grep -q "^PASS" simulation.log
