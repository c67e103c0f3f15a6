#!/bin/sh
# Runs the proofs from the project root. Every task must end as its .sby file expects.
set -u

out=build/formal
seconds=${PROOF_SECONDS:-1200}
status=0

# copy FILE SED_EXPRESSION RESULT: exactly one line of the frozen file must change
copy() {
  mkdir -p "$(dirname "$3")"
  sed -e "$2" "$1" > "$3"
  changed=$(diff "$1" "$3" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "$3: expected one changed line, got $changed"
    exit 1
  fi
}

# buffer SED_EXPRESSION TASK: a changed channel_buffer under a module name of its own, for
# the miter that holds both
buffer() {
  copy rtl/channel_buffer.sv "$1" "$out/$2/channel_buffer.sv"
  sed -e 's/^module channel_buffer /module channel_buffer_mutant /' "$out/$2/channel_buffer.sv" \
    > "$out/$2/channel_buffer_mutant.sv"
  if cmp -s "$out/$2/channel_buffer.sv" "$out/$2/channel_buffer_mutant.sv"; then
    echo "$2: the module name was not found"
    exit 1
  fi
}

# mutants of the word register and their controls
buffer 's/if (fetched\[u\]) begin/if (!fetched[u]) begin/' mutant_96
buffer "s/if (fetched\[u\]) begin/if (1'b1) begin/" stuck_at_1
buffer 's/read_data\[fetched_sel\]/read_data[!fetched_sel]/' select_control
buffer "s/if (fetched\[u\]) begin/if (1'b0) begin/" stuck_at_0_control

# controls of the schedule
copy rtl/sequencer.sv "s/settle <= 1'b1;/settle <= 1'b0;/" "$out/settle_control/sequencer.sv"
copy rtl/channel_loader.sv 's/assign cw_ready = state\[cw_sel\] == FULL;/assign cw_ready = state[cw_sel] != DECODING;/' \
  "$out/take_control/channel_loader.sv"
copy rtl/sequencer.sv 's/unit_valid\[u\] = unit_decode\[2\];/unit_valid[u] = unit_decode[1];/' \
  "$out/covered_control/sequencer.sv"

# control of the summary order
copy rtl/check_bank.sv 's/entry_key(copy\[ENTRY_W\*i +: ENTRY_W\]) < entry_key/entry_key(copy[ENTRY_W*i +: ENTRY_W]) > entry_key/' \
  "$out/control/check_bank_control.sv"

. tests/formal/prove.sh

prove tests/formal/summary_order.sby release
prove tests/formal/summary_order.sby control
prove tests/formal/word_schedule.sby ready
prove tests/formal/word_schedule.sby settle_control
prove tests/formal/word_schedule.sby take_control
prove tests/formal/word_schedule.sby covered
prove tests/formal/word_schedule.sby covered_control
prove tests/formal/channel_word.sby mutant_96
prove tests/formal/channel_word.sby stuck_at_1
prove tests/formal/channel_word.sby select_control
prove tests/formal/channel_word.sby stuck_at_0_control

exit $status
