#!/bin/bash
# Scan-shift simulation of the stitched slice
#   scan_shift.sh NETLIST CHAINS OUT_FOLDER
set -euo pipefail

netlist=$(realpath "$1")
chains=$(realpath "$2")
folder=$3
here=$(cd "$(dirname "$0")" && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$folder"
cd "$folder"

# Take the cell functions from the kit's Liberty, every Vt, with own clock gate models
echo "scan_shift: flattening $netlist"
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
yosys -q -l flatten.log -p "
    read_liberty -ignore_miss_func $libraries
    read_verilog $here/scan_icg.v
    proc
    read_liberty -lib $macros
    read_verilog $netlist
    delete ibuf_slice/t:TAPCELL* ibuf_slice/t:FILLER* ibuf_slice/t:DECAP*
    hierarchy -top ibuf_slice
    flatten
    write_verilog -noattr flat.v
    write_verilog -noattr -blackboxes macros.v
"

# Count each chain's flops from the stitch record
lengths=""
for chain in 0 1 2 3 4 5 6 7; do
    count=$(awk -v chain=$chain '$1 == chain' "$chains" | wc -l)
    if [ "$count" -eq 0 ]; then
        echo "scan_shift: chain $chain has no flops in $chains"
        exit 1
    fi
    lengths="$lengths +length$chain=$count"
done
echo "scan_shift: chain lengths$lengths"

# Read the functional period and the scan multicycles from the constraints
sdc=$here/../constraints/ibuf_slice.sdc
sdc_number() {
    local found
    found=$(sed -n "$1" "$sdc")
    if [ "$(printf '%s\n' "$found" | grep -c '^[0-9][0-9.]*$')" -ne 1 ]; then
        echo "scan_shift: cannot read $2 from $sdc" >&2
        exit 1
    fi
    echo "$found"
}
period=$(sdc_number 's/^set period \[expr {\$mode eq "func" ? \([0-9]*\) : [0-9]*}\]$/\1/p' "the functional period")
test_share=$(sdc_number 's/^set test_budget \[expr {\([0-9.]*\) \* \$period}\]$/\1/p' "the test ports' input delay")
input_delay=$(awk -v share="$test_share" -v period="$period" 'BEGIN { printf "%d", share * period }')
scan_en_cycles=$(sdc_number 's/^ *set_multicycle_path \([0-9]*\) -setup -from \[get_ports scan_en\]$/\1/p' "the multicycle on scan_en")
multicycles="+period_ps=$period +input_delay_ps=$input_delay +scan_en_cycles=$scan_en_cycles"
echo "scan_shift: multicycles from the constraints $multicycles"

# Build and run in Verilator, which starts every flop at a random value
echo "scan_shift: compiling"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${NUM_CORES:-4}" \
    --x-assign unique --x-initial unique --top-module scan_shift_tb \
    "$here/scan_shift_tb.v" "$here/scan_multicycle_check.v" flat.v macros.v -o scan_shift > verilator.log 2>&1 || { tail -20 verilator.log; exit 1; }
echo "scan_shift: simulating"
./obj_dir/scan_shift $lengths $multicycles ${SCAN_SHIFT_ARGS:-} +verilator+seed+7 +verilator+rand+reset+2 | tee simulation.log
grep -q "^PASS" simulation.log
