#!/bin/sh
# Runs the proofs from the project root. Every task must end as its .sby file expects.
set -u

out=build/formal
seconds=${PROOF_SECONDS:-1200}
status=0
mkdir -p "$out/mutant_96" "$out/control"

# mutate FILE SED_EXPRESSION RESULT: one line of the frozen file must change
mutate() {
  sed -e 's/^module \([a-z_]*\) /module \1_mutant /' -e "$2" "$1" > "$3"
  changed=$(diff "$1" "$3" | grep -c '^>')
  if [ "$changed" -ne 2 ]; then
    echo "$3: expected the module name and one line changed, got $changed lines"
    exit 1
  fi
}

mutate rtl/channel_buffer.sv 's/if (fetched\[u\]) begin/if (!fetched[u]) begin/' "$out/mutant_96/channel_buffer_mutant.sv"
mutate rtl/channel_buffer.sv 's/read_data\[fetched_sel\]/read_data[!fetched_sel]/' "$out/control/channel_buffer_mutant.sv"
sed -e 's/entry_key(copy\[ENTRY_W\*i +: ENTRY_W\]) < entry_key/entry_key(copy[ENTRY_W*i +: ENTRY_W]) > entry_key/' \
  rtl/check_bank.sv > "$out/control/check_bank_control.sv"
if cmp -s rtl/check_bank.sv "$out/control/check_bank_control.sv"; then
  echo "check_bank control: the compare was not found"
  exit 1
fi

# prove SBY TASK
prove() {
  dir=$(realpath "$out")/$(basename "$1" .sby)_$2
  rm -rf "$dir"
  start=$(date +%s)
  (cd tests/formal && timeout "$seconds" sby -f "$(basename "$1")" -d "$dir" "$2") > "$dir.log" 2>&1
  code=$?
  result=$(grep -o 'DONE ([A-Z]*' "$dir.log" | tail -1 | cut -c7-)
  echo "$(basename "$1" .sby) $2: ${result:-no result} after $(( $(date +%s) - start )) s, exit $code"
  [ "$code" -eq 0 ] || status=1
}

prove tests/formal/summary_order.sby release
prove tests/formal/summary_order.sby control
prove tests/formal/channel_word.sby zero_start_control
prove tests/formal/channel_word.sby any_start_control
prove tests/formal/channel_word.sby zero_start
prove tests/formal/channel_word.sby any_start

exit $status
