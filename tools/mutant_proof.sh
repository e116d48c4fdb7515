#!/bin/sh
# Proves a mutated copy of the RTL equal to the RTL after reset: the flow's synthesis script on the
# copy, then a reference of the unmutated RTL and a proof that both act alike once reset.
# Usage, from the project's root:
#   tools/mutant_proof.sh TOP PATCH WORK_FOLDER [BUDGET_S]
# PATCH is one of tests/cases/mutants/*.patch, applied to a copy of rtl/ in WORK_FOLDER/rtl.
# TOP is lsq_top (slices as black boxes) or a module of rtl/ proved on its own. The work folder
# must be a physical path outside the repository; the netlist goes to WORK/synth, the proof to
# WORK/equiv, and WORK/equiv/verdict.txt exists only after a proof (exit 0).
# SKIP_SYNTHESIS=1 proves the netlist already in WORK/synth again.
set -e

top=$1
patch_file=$(readlink -f "$2")
mkdir -p "$3"
work=$(readlink -f "$3")
mutated=$work/rtl
if [ -z "$SKIP_SYNTHESIS" ]; then
    rm -rf "$mutated"
    cp -r rtl "$mutated"
    (cd "$work" && patch -s -p1 < "$patch_file")
fi
budget=${4:-1800}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

if [ "$top" = lsq_top ]; then
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    sdc=constraints/lsq_top_func.sdc
    macros=fakeregfile_64x64
    blocks=lsq_slice
    clocks="core_clk, ring_clk"
    resets="core_rst_n: 0, ring_rst_n: 0"
    # The reset is held for this many ticks of each clock in turn
    reset_cycles=${RESET_CYCLES:-6}
    settle_on=each_clock
    # golden_x: dont_care allows each_clock in this mode alone
    mode=replace
    constants="scan_en: 0, scan_mode: 0"
else
    # A module on its own, under its core clock alone
    files="rtl/lsq_pkg.sv rtl/$top.sv"
    mkdir -p "$work"
    sdc=$work/$top.sdc
    echo "create_clock -name core_clk -period 914.286 [get_ports core_clk]" > "$sdc"
    macros=
    blocks=
    clocks=core_clk
    resets="core_reset: 1"
    reset_cycles=${RESET_CYCLES:-1}
    settle_on=
    mode=reset
    constants=
fi

mutated_files=
for file in $files; do
    mutated_files="$mutated_files $mutated/$(basename "$file")"
done

# SYNTHESIS OF THE MUTANT
if [ -z "$SKIP_SYNTHESIS" ]; then
    mkdir -p "$work/synth"
    env SYNTH_TOP="$top" \
        SYNTH_FILES="$mutated_files" \
        SYNTH_SDC="$sdc" \
        SYNTH_MACROS="$macros" \
        SYNTH_BLOCKS="$blocks" \
        SYNTH_RESETS= \
        SYNTH_PARAMETERS= \
        SYNTH_THREADS="$threads" \
        SYNTH_EFFORT=medium \
        SYNTH_LEAK_PRICE=0.04 \
        SYNTH_NETLIST="$work/synth/$top.v" \
        SYNTH_REPORTS="$work/synth" \
        PLATFORM_DIR="$platform" \
        DESIGN_HOME="$(pwd)" \
        gatesyn tools/synth.tcl > "$work/synth/synth.log" 2>&1 \
        || { tail -30 "$work/synth/synth.log"; exit 1; }
fi

# REFERENCE
# The unmutated RTL as one flat module; slices and memories stay boxes, compared at their pins.
proof=$work/equiv
rm -rf "$proof"
mkdir -p "$proof/inputs"
library=$platform/lib/NLDM
liberty=
for flavour in LVT RVT SLVT; do
    for part in AO INVBUF OA SEQ SIMPLE; do
        liberty="$liberty $(ls $library/asap7sc7p5t_${part}_${flavour}_SS_nldm_2*.lib* | sort | head -1)"
    done
done
for macro in $macros; do
    liberty="$liberty $library/$macro.lib"
done
reference="gatesyn ref --top $top --threads $threads --findings $proof/inputs/findings.txt -o $proof/inputs/reference.v"
for file in $liberty; do
    reference="$reference --lib $file"
done
for block in $blocks; do
    reference="$reference --blackbox $block"
done
$reference $files > "$proof/reference.log" 2>&1 || { tail -30 "$proof/reference.log"; exit 1; }
cp "$work/synth/$top.v" "$proof/inputs/$top.v"

# JOB
# Both designs start after the reset, so a mutant of a reset value or of a state that no reset
# reaches is judged by what follows a reset, as the bench drives it.
x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$proof/inputs/findings.txt"; then
    x=dont_care
fi
quoted=$(for file in $liberty; do printf "'%s', " "$file"; done | sed 's/, $//')
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/$top.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$quoted]"
    echo "mode: $mode"
    echo "reset: {$resets}"
    echo "reset_cycles: $reset_cycles"
    if [ -n "$settle_on" ]; then
        echo "settle_on: $settle_on"
    fi
    echo "golden_x: $x"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    if [ -n "$constants" ]; then
        echo "control_rule: off"
        echo "constants: {$constants}"
    fi
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "trace_vcd: 'difference.vcd'"
} > "$proof/job.yaml"

# PROOF
# Only exit 0 is a proof; 1 is a difference, 2 no answer.
status=0
(cd "$proof" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict:' "$proof/eqcheck.log" | tail -1
if [ $status -eq 0 ]; then
    grep -h 'Verdict:' "$proof/eqcheck.log" | tail -1 > "$proof/verdict.txt"
fi
echo "proof of $top from $mutated: exit $status"
exit $status
