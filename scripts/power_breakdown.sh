#!/bin/bash
set -o pipefail

fail() {
    echo "FAIL $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: power_breakdown.sh BUILD_FOLDER REPORT"
repository=$(realpath "$(dirname "$0")/..")
build=$(realpath -m -s "$1")
report=$(realpath -m -s "$2")
work=$(realpath -m -s "${POWER_WORK:-$build/power}")
label=${POWER_LABEL:-build folder $build}
jobs=${POWER_JOBS:-4}
cd "$repository" || fail "setup: no repository at $repository"

# typical corner, as the kit's settings name it
read -r cell_liberty sram_liberty <<< "$(echo 'source flow/lib/kit.tcl; puts "$cell_liberty(typ) [sram_liberty MACRO typ]"' | tclsh)"
[ -n "$sram_liberty" ] || fail "setup: no typical Liberty from flow/lib/kit.tcl"
srams=(RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist)
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the bench's workload run, the first run of the design description
period=7.5
plusargs=(+test=workload +seed=1 +period_ns=$period)
bench=$repository/tb/pi0_veto_tb.sv

top=$build/pi0_veto
tile=$build/pair_tile
top_libraries=("$cell_liberty")
for macro in "${srams[@]}"; do
    top_libraries+=("${sram_liberty/MACRO/$macro}")
done
top_libraries+=("$tile/pair_tile_typ_1p20V_25C.lib")

# inputs
inputs=("$top/7_eco.odb" "$top/7_eco.v" "$top/7_eco.spef" "$tile/7_final.odb" "$tile/7_final.v" "$tile/7_final.spef"
    "${top_libraries[@]}" "$bench" "$repository/formal/top/sg13g2_slgcp_1.sv" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${srams[@]}"; do
    inputs+=("$sram_models/$macro.v")
done
for kind in stim records replies; do
    inputs+=("$repository/tests/cases/workload.$kind.hex")
done
missing=0
for path in "${inputs[@]}"; do
    if [ ! -s "$path" ]; then
        echo "FAIL input: $path is missing"
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1
for tool in yosys verilator openroad python3 tclsh; do
    command -v $tool > /dev/null || fail "setup: $tool is not installed"
done
mkdir -p "$work" "$(dirname "$report")" || fail "setup: cannot write $work"
start=$(date +%s)

# cell models
# Yosys drops the cells whose function it cannot read, sg13g2_slgcp_1 among them, so the clock gate
# takes the project's own model of it.
TMPDIR=/tmp yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $cell_liberty; write_verilog -noattr $work/models_raw.v" \
    > /dev/null || fail "models: yosys could not read $cell_liberty (see $work/models.log)"
python3 -B scripts/power_netlist.py models "$work/models_raw.v" "$work/models.v" "$top/7_eco.v" "$tile/7_final.v" || exit 1

# register groups and their duty monitors
directions=("$work/models.v" formal/top/sg13g2_slgcp_1.sv)
for macro in "${srams[@]}"; do
    directions+=("$sram_models/$macro.v")
done
python3 -B scripts/power_netlist.py monitors "$top/7_eco.v" "$tile/7_final.v" "$work/power_duty.sv" "$work/groups.tsv" \
    "${directions[@]}" || exit 1

# gate-level model, built again only when a source or the command changes
sources=(scripts/power_verilator.vlt "$bench" scripts/power_bench.sv "$work/power_duty.sv" "$top/7_eco.v" "$tile/7_final.v"
    "$work/models.v" formal/top/sg13g2_slgcp_1.sv)
for macro in "${srams[@]}"; do
    sources+=("$sram_models/$macro.v")
done
sources+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
verilate=(verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique
    -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore -j "$jobs" --Mdir "$work/model"
    --top-module pi0_veto_tb -o pi0_veto_power)
key=$( (echo "${verilate[*]}"; verilator --version; sha256sum "${sources[@]}" | cut -d' ' -f1) | sha256sum | cut -c1-16)
model_start=$(date +%s)
if [ "$(cat "$work/model/key" 2>/dev/null)" != "$key" ]; then
    rm -rf "$work/model"
    "${verilate[@]}" "${sources[@]}" > "$work/verilator.log" 2>&1 ||
        { tail -n 20 "$work/verilator.log"; fail "model: verilator stopped (see $work/verilator.log)"; }
    echo "$key" > "$work/model/key"
fi
model_seconds=$(( $(date +%s) - model_start ))

# workload run
saif=$work/workload.saif
rm -f "$saif"
simulation_start=$(date +%s)
"$work/model/pi0_veto_power" "${plusargs[@]}" +verilator+seed+1 +power_saif="$saif" > "$work/simulation.log" 2>&1
status=$?
simulation_seconds=$(( $(date +%s) - simulation_start ))
if ! grep -qx "BENCH PASS" "$work/simulation.log" || grep -q "BENCH FAIL" "$work/simulation.log" || [ $status -ne 0 ]; then
    grep -m 3 -E "BENCH|Error|error" "$work/simulation.log"
    fail "bench: the workload did not print BENCH PASS on the routed netlists (status $status, see $work/simulation.log)"
fi
echo "PASS bench: BENCH PASS on the routed netlists, ${plusargs[*]}"
[ -s "$saif" ] || fail "input: $saif is missing"
[ "$(grep -c "^power_duty .* cycles " "$work/simulation.log")" -eq 5 ] || fail "duty: the simulation did not report the five monitors"

# power, one session for the top and one for each tile on the tile's own database
power_start=$(date +%s)
session() {
    local name=$1
    POWER_NAME=$name POWER_TABLE=$work/power_$name.tsv openroad -no_init -exit -threads 4 scripts/power_level.tcl > "$work/power_$name.log" 2>&1
    local status=$?
    grep -E "^(FAIL|activity|parasitics) " "$work/power_$name.log"
    [ $status -eq 0 ] && ! grep -q "^FAIL" "$work/power_$name.log" && grep -q "^instances " "$work/power_$name.log" ||
        fail "power $name: the session stopped (see $work/power_$name.log)"
}
POWER_DATABASE=$top/7_eco.odb POWER_PARASITICS=$top/7_eco.spef POWER_ACTIVITY=$saif \
    POWER_SCOPE=pi0_veto_tb/dut POWER_LIBERTY="${top_libraries[*]}" POWER_PERIOD=$period session pi0_veto
for index in 0 1 2 3; do
    POWER_DATABASE=$tile/7_final.odb POWER_PARASITICS=$tile/7_final.spef POWER_ACTIVITY=$saif \
        POWER_SCOPE=pi0_veto_tb/dut/u_tile$index POWER_LIBERTY=$cell_liberty POWER_PERIOD=$period session u_tile$index
done
power_seconds=$(( $(date +%s) - power_start ))

# report
total_seconds=$(( $(date +%s) - start ))
python3 -B scripts/power_report.py --work "$work" --report "$report" --label "$label" --build "$build" \
    --top-netlist "$top/7_eco.v" --tile-netlist "$tile/7_final.v" --period "$period" --plusargs "${plusargs[*]}" \
    --times "$model_seconds $simulation_seconds $power_seconds $total_seconds" "${directions[@]}" || exit 1
echo "PASS power breakdown: $report (model $model_seconds s, simulation $simulation_seconds s, power $power_seconds s, $total_seconds s in all)"
