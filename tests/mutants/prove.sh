#!/bin/sh
# Proves one of the sign-off's surviving mutants equal to the RTL at the ports
# of the unit that holds it, from a common start of zeros under any inputs.
# Usage: tests/mutants/prove.sh NAME [WORK_DIR], from the repository's root.
# MUTANT_RTL names another copy of the RTL, and MUTANT_TOPS the proof tops
# that fit it (all of tests/mutants/*.sv by default).
# Exit 0: proved equal. Exit 1: a difference, or no answer within the limit.
set -u
name=$1
work=${2:-build/mutants/$name}
rtl=${MUTANT_RTL:-rtl}
tops=${MUTANT_TOPS:-$(ls tests/mutants/*.sv | tr '\n' ' ')}
limit=${PROOF_SECONDS:-1800}
undefined=${PROOF_X:-zero}

# A unit may be cut where its logic is the same in both designs: each wire in
# cuts becomes an input that both designs share. In the tail the clamp flags
# and the data into u_ct3 are cut, and the unit fails first if a live marker
# reaches them, since only then could the mutant change them. In u_response
# the response word is cut after the bank select, which is compared instead.
cuts=""
check=""
compare=""
case $undefined in
  zero|one) ;;
  *) echo "prove: PROOF_X is zero or one"; exit 1 ;;
esac
case $name in
  90|98|bin) top=cde_register_pair_divided ;;
  91|live) top=cde_tail; cuts="w:u_ifft_col.*clamped w:ifft_data %u"; check="$cuts %ci* w:*live* %i" ;;
  3|bank) top=cde_response; cuts="w:stored_real w:stored_imag %u"; compare="w:selected" ;;
  *) echo "prove: no unit is set for $name"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work"
MUTANT_TOPS="$tops" python3 tests/mutants/make_mutant.py "$name" "$rtl" "$work/mutant" || exit 1

# The macro model is replaced by the stand-in, and the clock gate cell is
# taken from its simulation model. The front end writes x where a process or
# function leaves a value unset, at the same places in both designs, so each x
# is taken as 0 in both, or as 1 with PROOF_X=one. An undriven net fails.
gold_files="$rtl/models/ICGx1_ASAP7_75t_R.sv $rtl/cde_pkg.sv $(ls $rtl/*.sv | grep -v cde_pkg.sv | tr '\n' ' ') $tops"
mutant_files="$rtl/models/ICGx1_ASAP7_75t_R.sv $work/mutant/cde_pkg.sv $(ls $work/mutant/*.sv | grep -v cde_pkg.sv | tr '\n' ' ')"

unit() {
  cat <<UNIT
read_slang --top $top $1
hierarchy -top $top
proc
chformal -remove
flatten
$(test -n "$check" && echo "select -assert-none $check")
$(test -n "$compare" && echo "expose $compare")
$(test -n "$cuts" && echo "expose -input $cuts")
expose -input w:*.macro_read_word w:*.macro_unknown_word
expose w:*.macro_address w:*.macro_write w:*.macro_write_data
setundef -$undefined
opt_clean
setundef -undriven -anyseq
select -assert-none t:\$anyseq
memory
opt_clean
rename $top $2
design -stash $2
UNIT
}

{
  unit "$gold_files" gold
  unit "$mutant_files" gate
  cat <<MITER
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
clk2fflogic
sim -zinit -w -n 0
techmap
setundef -zero
aigmap
opt_clean
stat
write_aiger -zinit $work/miter.aig
MITER
} > "$work/miter.ys"

yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null 2>&1 || { echo "prove: $name: the miter was not built (see $work/miter.log)"; exit 1; }
# Signal correspondence merges what the two designs share, and property
# directed reachability then proves that the miter output never rises, or
# finds the cycle in which it does.
timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; print_stats; &get; &scorr; &put; print_stats; pdr -T $limit" \
  > "$work/proof.log" 2>&1
grep -v "^Warning" "$work/proof.log" | grep -E "i/o =|invariant|Property|asserted" | sed -e "s|\x1b\[[0-9;]*m||g" -e "s|^|prove: $name: |"
if grep -q "^Property proved" "$work/proof.log" && grep -q "^Verification of invariant .* was successful" "$work/proof.log"; then
  echo "prove: $name: PROVED equal at the ports of $top"
  exit 0
fi
echo "prove: $name: NOT PROVED at the ports of $top"
exit 1
