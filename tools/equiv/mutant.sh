#!/bin/bash
# Prove a mutant of the top against the RTL

# Arguments: work folder, patch of rtl/, budget in seconds, then the Liberty files. TOP_RTL names the sources.
work=$1
patch=$2
budget=$3
shift 3
libs=("$@")
root=$PWD

case "$work" in
    "$(realpath -m "$work")") ;;
    *) echo "equiv: $work runs through a symbolic link, which eqcheck refuses"; exit 5 ;;
esac
rm -rf "$work"
mkdir -p "$work/src" "$work/in"

# Write the mutant into a copy of the RTL
cp -a rtl "$work/src/"
echo "equiv: mutant $patch"
patch -s -d "$work/src" -p1 < "$patch" || { echo "equiv: the patch does not apply"; exit 5; }

# Write both references with the partitions in place
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top swp_top "${lib_args[@]}" --findings "$work/in/golden.v.findings" -o "$work/in/golden.v" \
    $TOP_RTL > "$work/golden_ref.log" 2>&1 || { echo "equiv: reference of the RTL failed"; exit 5; }
(cd "$work/src" && gatesyn ref --top swp_top "${lib_args[@]}" --findings ../mutant_ref.v.findings \
    -o ../mutant_ref.v $TOP_RTL) > "$work/mutant_ref.log" 2>&1 || { echo "equiv: reference of the mutant failed"; exit 5; }

# Map the mutant to Yosys's gate cells, since eqcheck takes word cells only in the golden. An x of the
# reference becomes 0 here, and golden_x dont_care below lets the golden's own x take that value.
read_libs=""
for lib in "${libs[@]}"; do
    read_libs="$read_libs read_liberty -lib $lib;"
done
TMPDIR=/tmp yosys -q -l "$work/mutant_gates.log" -p "$read_libs read_verilog -icells $work/mutant_ref.v; \
    hierarchy -top swp_top; proc; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr \
    $work/in/mutant.v" > /dev/null || { echo "equiv: mapping the mutant failed"; exit 5; }
cp "$work/in/golden.v.boxes" "$work/in/boxes.v"

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/boxes.v']
  - ['in/mutant.v', 'in/boxes.v']
verilog_design1_top: 'swp_top'
verilog_design2_top: 'swp_top'
liberty_files: [${lib_list%, }]
mode: replace
reset: {rst_n: 0, reg_rst_n: 0, trst_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
fine_cells: both
clock: ['clk', 'reg_clk', 'tck']
control_rule: off
threads: 1
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Run it, passing only on exit 0
cd "$root" && EQUIV_TOOL=${EQUIV_TOOL:-eqcheck} tools/equiv/run.sh "$work"
