#!/bin/sh
# Proves one module of a mutated RTL copy equal to the RTL, by property-directed reachability on a
# miter of the two from a start of zeros, with every input free at every cycle.
# Usage, from the project's root:
#   tests/mutant_miter.sh MODULE PATCH WORK [SECONDS]
# PATCH is one of tests/cases/mutants/*.patch and WORK a folder outside the repository.
# Exit 0 is a proof, 1 a difference (with the frame), 2 no answer within SECONDS.
set -e

module=$1
patch_file=$(readlink -f "$2")
work=$3
seconds=${4:-600}
root=$(pwd)

rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
(cd "$work" && patch -s -p1 < "$patch_file")
work=$(readlink -f "$work")

# MITER
cat > "$work/miter.ys" <<SCRIPT
read_slang -D SYNTHESIS $root/rtl/lsq_pkg.sv $root/rtl/$module.sv --top $module
rename $module golden
design -stash golden
read_slang -D SYNTHESIS $work/rtl/lsq_pkg.sv $work/rtl/$module.sv --top $module
rename $module mutant
design -stash mutant
design -copy-from golden -as golden golden
design -copy-from mutant -as mutant mutant
proc
opt_clean
miter -equiv -flatten golden mutant miter
hierarchy -top miter
flatten
memory_map
techmap
dffunmap
async2sync
setundef -undriven -zero
setundef -zero -init
aigmap
opt_clean
write_aiger -zinit -map miter.map miter.aig
SCRIPT
(cd "$work" && yosys -q -l miter.log miter.ys > /dev/null 2>&1) || { tail -20 "$work/miter.log"; exit 2; }

# PROOF
(cd "$work" && yosys-abc -c "read_aiger miter.aig; print_stats; strash; &get; &scorr; &put; pdr -T $seconds; print_status" > pdr.log 2>&1)
grep -E "Property proved|was asserted|Status =" "$work/pdr.log" || true
if grep -q "Property proved" "$work/pdr.log"; then
    echo "mutant_miter: PASS $module under $(basename "$patch_file"): no output differs"
    exit 0
fi
if grep -q "was asserted" "$work/pdr.log"; then
    echo "mutant_miter: FAIL $module under $(basename "$patch_file"): an output differs"
    exit 1
fi
echo "mutant_miter: FAIL $module under $(basename "$patch_file"): no answer in $seconds s"
exit 2
