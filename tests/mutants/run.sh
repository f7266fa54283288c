#!/bin/sh
# Usage from the repository root: tests/mutants/run.sh [TASK...]
set -u

BUILD=${BUILD:-build}
OUT=$BUILD/mutant_proofs
LIMIT=${LIMIT:-3000}  # seconds for each partition proof
TASKS=${*:-"lists mutant9 mutant9_free request_low mutant16 mutant92 mutant16_drawn fill_low mutant2 mutant8 gate_low"}
failed=0

# MUTATED COPIES
for name in mutant9 request_low mutant16 mutant92 mutant16_drawn fill_low mutant2 mutant8 gate_low; do
  tests/mutants/make_mutant.sh $name $OUT/mutated/$name > /dev/null || exit 1
done

# SIMULATION FILE LISTS
# The simulator runs from make, on the RTL and on the copy with mutant 9.
# request_rise_tb must pass on the first and fail on the second.
case " $TASKS " in
  *" lists "*)
    cells=${CELLS:-$BUILD/sim/cells/cells.f}
    tests/mutants/make_mutant.sh mutant9 $OUT/sim/mutant9/rtl "" > /dev/null || exit 1
    for version in original mutant9; do
      mkdir -p $OUT/sim/$version
      ls rtl/pmu_*.sv > $OUT/sim/$version/rtl.f
      printf '%s\n' -f $cells -f $OUT/sim/$version/rtl.f models/fakeram7_64x28.sv \
          tests/mutants/request_rise_tb.sv > $OUT/sim/$version/files.f
    done
    sed -i "s#^rtl/pmu_regport.sv#$OUT/sim/mutant9/rtl/pmu_regport.sv#" $OUT/sim/mutant9/rtl.f ;;
esac

# $1 task, $2 expected verdict, $3 verdict
judge() {
  echo "$1: $3 (expected $2)"
  [ "$2" = "$3" ] || failed=1
}

# REGISTER PORT
for task in mutant9 mutant9_free request_low; do
  case " $TASKS " in *" $task "*) ;; *) continue ;; esac
  sby -j 1 -f --prefix $OUT/regport tests/mutants/regport.sby $task > $OUT/regport_$task.log 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $OUT/regport_$task.log)
  case $task in
    mutant9) judge $task PASS "${verdict:-ERROR}" ;;
    *) judge $task FAIL "${verdict:-ERROR}" ;;
  esac
done

# PARTITION
# The miter steps the core clock twice a cycle. Phase abstraction folds the
# two steps into one, and register correspondence merges the state that the
# two copies share. The property engine then works on an abstraction that it
# refines, which is what lets the longer windows of mutants 92 and 16 as
# drawn close.
for task in mutant16 mutant92 mutant16_drawn fill_low mutant2 mutant8 gate_low; do
  case " $TASKS " in *" $task "*) ;; *) continue ;; esac
  dir=$OUT/part_$task
  mkdir -p $dir
  {
    echo rtl/pmu_part.sv
    echo $OUT/mutated/$task/pmu_part_mutant.sv
    echo rtl/pmu_part_decode.sv
    echo rtl/pmu_part_regs.sv
    echo rtl/pmu_fold_bank.sv
    echo rtl/pmu_secded_enc.sv
    echo rtl/pmu_secded_dec.sv
    echo rtl/pmu_sram.sv
    echo rtl/pmu_clock_gate.sv
    echo tests/mutants/accum_cut.sv
    echo tests/mutants/sram_cut.sv
    echo tests/mutants/clock_gate_model.sv
    echo tests/mutants/part_miter.sv
  } > $dir/files.f

  if ! yosys -ql $dir/model.log -p "read_verilog -formal tests/mutants/formal_clock.v;
      read_slang --threads 1 --top part_miter -f $dir/files.f;
      prep -top part_miter; flatten; setundef -zero -init; memory_nordff;
      clk2fflogic; chformal -lower; setundef -undriven -anyseq; opt -fast;
      techmap; opt -fast; dffunmap; aigmap; opt_clean;
      write_aiger -zinit -map $dir/model.aim $dir/model.aig" 2> $dir/model.err; then
    judge $task PASS ERROR
    continue
  fi

  start=$(date +%s)
  yosys-abc -c "read $dir/model.aig; fold; phase -F 2; scorr; orpos; dc2; print_stats; pdr -t -T $LIMIT" \
      > $dir/proof.log 2>&1
  seconds=$(( $(date +%s) - start ))
  if grep -q "Property proved" $dir/proof.log; then
    verdict=PASS
  elif grep -q "was asserted in frame" $dir/proof.log; then
    verdict=FAIL
  else
    verdict=UNDECIDED
  fi
  echo "$task: $seconds s, $(grep -h 'Property proved\|was asserted' $dir/proof.log | head -n 1)"
  # Mutants 2 and 8 of the partition's own draw keep the gated clock running
  # while the thread is idle, which moves the answer of a later read between
  # the two latencies that the bank phase gives, so the miter fails on them.
  case $task in
    fill_low|gate_low|mutant2|mutant8) judge $task FAIL $verdict ;;
    *) judge $task PASS $verdict ;;
  esac
done

# A proof that does not close, a tool that fails and a bad mutant without a
# counterexample all fail the run.
exit $failed
