#!/bin/sh
set -u
dir=$MUTANT_DIR
frames=${MUTANT_FRAMES:-25}
seconds=${MUTANT_SECONDS:-1200}

fail() {
  echo "mutant proof: $*"
  exit 1
}

for tool in yosys yosys-abc python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# FLAT RTL OF BOTH COPIES
for copy in real mutant; do
  if [ $copy = real ]; then files=$MUTANT_REAL_FILES; else files=$MUTANT_FILES; fi
  yosys -q -l $dir/$copy.read.log -p "read_liberty -lib $MUTANT_BOXES; \
    read_slang --top mashhad_pcl -j 1 --single-unit --ignore-assertions $files; \
    hierarchy -top mashhad_pcl; proc; flatten; chformal -remove; delete t:\$print; opt_clean; \
    rename mashhad_pcl $copy; write_json $dir/$copy.json" > /dev/null \
    || fail "$copy RTL not read (log in $dir/$copy.read.log)"
done

# CLOCK GATES AS ENABLES
# MUTANT_INVARIANT="FLAG COUNT" names two nets of the real copy. See mutant_proof.py.
python3 scripts/mutant_proof.py $dir/both.json clk $dir/real.json $dir/mutant.json \
  ${MUTANT_INVARIANT:+--invariant $MUTANT_INVARIANT} || fail "clock gates not turned into enables"

# MITER
# RAM pins are compared like outputs, and the read data of each RAM is one input shared by both copies.
yosys -q -l $dir/miter.log -p "read_json $dir/both.json; \
  expose -evert real/t:fakeram* mutant/t:fakeram*; \
  miter -equiv -flatten real mutant miter; hierarchy -top miter; \
  select -assert-none miter/t:fakeram* miter/t:ICG*; \
  memory_map; opt_clean; setundef -undriven -zero; \
  techmap; opt -fast; dffunmap; aigmap; opt_clean; setattr -unset init; setundef -init -zero; \
  select -assert-none miter/t:\$_DFF_N*; write_aiger -zinit $dir/miter.aig" > /dev/null \
  || fail "no miter (log in $dir/miter.log)"

# MERGE
# Flops that are equal in every state reached from zero are merged first, in a second pass with two frames of
# induction as well, because the induction below did not close after the first pass alone.
timeout $seconds yosys-abc -c "read_aiger $dir/miter.aig; print_stats; strash; &get; &scorr; &scorr -F 2; &put; \
  print_stats; write_aiger $dir/merged.aig" > $dir/merge.log 2>&1 \
  || fail "merge ended with status $? (log in $dir/merge.log)"
grep "i/o =" $dir/merge.log | sed 's/^.*i\/o =/mutant proof: i\/o =/'
[ $(grep -c "i/o =" $dir/merge.log) -eq 2 ] || fail "merge gave no statistics (log in $dir/merge.log)"
latches=$(grep "i/o =" $dir/merge.log | tail -1 | sed -n 's/^.*lat = *\([0-9][0-9]*\) .*$/\1/p')
[ -n "$latches" ] || fail "flop count of the merged miter not read (log in $dir/merge.log)"

# MERGED INTO A COMBINATIONAL MITER
# When every flop is merged, bmc3 and ind refuse the network. Its one output then has no state behind it, so
# SAT on it decides every frame at once.
if [ "$latches" -eq 0 ]; then
  timeout $seconds yosys-abc -c "read_aiger $dir/merged.aig; print_stats; sat -v" > $dir/combinational.log 2>&1 \
    || fail "SAT ended with status $? (log in $dir/combinational.log)"
  grep -q "i/o = *[0-9]*/ *1  *lat = *0 " $dir/combinational.log \
    || fail "merged miter is not one output without flops (log in $dir/combinational.log)"
  grep -q "^UNSATISFIABLE" $dir/combinational.log || fail "combinational miter undecided or satisfiable (log in $dir/combinational.log)"
  echo "mutant proof: every flop merged, the remaining output is never asserted (SAT)"
  echo "MUTANT PROOF PASS"
  exit 0
fi

# BOUNDED CHECK
# It covers every frame that the induction may use as its base.
timeout $seconds yosys-abc -c "read_aiger $dir/merged.aig; bmc3 -F $frames" > $dir/bounded.log 2>&1 \
  || fail "bounded check ended with status $? (log in $dir/bounded.log)"
if grep -q "asserted in frame" $dir/bounded.log; then
  fail "$(grep -o 'Output 0.*asserted in frame [0-9]*' $dir/bounded.log)"
fi
grep -q "No output asserted in $frames frames" $dir/bounded.log || fail "bounded check undecided"
echo "mutant proof: no difference in $frames frames"

# INDUCTION
timeout $seconds yosys-abc -c "read_aiger $dir/merged.aig; ind -F $((frames - 1)) -v" > $dir/induction.log 2>&1 \
  || fail "induction ended with status $? (log in $dir/induction.log)"
grep -q "Networks are equivalent" $dir/induction.log || fail "induction undecided (log in $dir/induction.log)"
echo "mutant proof: induction closed at depth $(grep -o 'Completed [0-9]*' $dir/induction.log | grep -o '[0-9]*')"
echo "MUTANT PROOF PASS"
