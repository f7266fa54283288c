#!/bin/sh
# Usage from the repository root: tests/mutants/make_mutant.sh NAME OUTDIR [SUFFIX]
# SUFFIX is added to the module name (default _mutant); an empty one keeps it.
set -eu

name=$1
out=$2
suffix=${3-_mutant}
edits=1

# MUTATIONS
case $name in
  mutant9)
    module=pmu_regport
    edit="66s/(request & request_pin)/(1'b1 \& request_pin)/" ;;
  request_low)
    module=pmu_regport
    edit="66s/(request & request_pin)/(1'b0 \& request_pin)/" ;;
  mutant16)
    module=pmu_part
    edit="188s/sum_valid <= 1'b0;/sum_valid <= 1'b1;/" ;;
  mutant92)
    module=pmu_part
    edit="200d; 191s/phase <= !phase;/phase <= !phase; sum_valid <= 1'b1;/"
    edits=2 ;;
  mutant16_drawn)
    module=pmu_part
    edit="188s/sum_valid <= 1'b0;/sum_valid <= 1'b1;/; 200d; 191s/phase <= !phase;/phase <= !phase; sum_valid <= 1'b1;/"
    edits=3 ;;
  fill_low)
    module=pmu_part
    edit="200d; 191s/phase <= !phase;/phase <= !phase; sum_valid <= 1'b0;/"
    edits=2 ;;
  mutant2)
    module=pmu_part
    edit="123s/enable_q <= thread_enable;/enable_q <= 1'b1;/" ;;
  mutant8)
    module=pmu_part
    edit="153s/.scan_en(scan_en),/.scan_en(1'b1),/" ;;
  gate_low)
    module=pmu_part
    edit="148s/assign gate_enable = .*;/assign gate_enable = 1'b0;/" ;;
  *)
    echo "make_mutant.sh: unknown mutant $name" >&2
    exit 2 ;;
esac

# COPY
mkdir -p "$out"
source=rtl/$module.sv
target=$out/$module$suffix.sv
sed -e "s/^module $module /module $module$suffix /" -e "$edit" "$source" > "$target"

# A line-addressed edit that misses its text leaves the line alone, so the
# count of changed lines catches RTL whose lines have moved.
changed=$(diff "$source" "$target" | grep -c '^<' || true)
[ -n "$suffix" ] && edits=$((edits + 1))
if [ "$changed" -ne "$edits" ]; then
  echo "make_mutant.sh: $name changed $changed lines of $source, expected $edits" >&2
  exit 1
fi
echo "$target"
