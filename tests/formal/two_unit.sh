#!/bin/sh
# Proofs of the channel word path on the two-unit copy, run from the project root by make
# dual-proofs, with those of release 1.x's run.sh that apply unchanged at two units. Every
# task must end as its .sby file expects.
set -u

rtl=${PROOF_RTL:-build/dual/src/rtl}
formal=${PROOF_OUT:-build/dual/formal}
out=$formal
seconds=${PROOF_SECONDS:-1200}
status=0

if ! grep -q 'COLUMN_UNITS = 2;' "$rtl/ldpc_pkg.sv"; then
  echo "$rtl is not a two-unit copy"
  exit 1
fi

. tests/formal/prove.sh

# Unit B fetches from the macro a cycle after unit A, so unit A's word has left the macro
# output before its use. These tasks of run.sh rest on that word and are not run here.
for task in "word_schedule ready" "word_schedule settle_control" "word_schedule take_control" \
            "channel_word mutant_96" "channel_word stuck_at_1" "channel_word select_control" \
            "channel_word stuck_at_0_control"; do
  echo "$task: not run, holds for one unit only"
done

# controls of run.sh for the tasks that apply at two units
edit control "$rtl/check_bank.sv" 's/entry_key(copy\[ENTRY_W\*i +: ENTRY_W\]) < entry_key/entry_key(copy[ENTRY_W*i +: ENTRY_W]) > entry_key/'
edit covered_control "$rtl/sequencer.sv" 's/unit_valid\[u\] = unit_decode\[2\];/unit_valid[u] = unit_decode[1];/'

# faults of the two-unit schedule, the last with unit B fetching in unit A's cycle
edit settle_control "$rtl/sequencer.sv" "s/settle <= 1'b1;/settle <= 1'b0;/"
edit take_control "$rtl/channel_loader.sv" 's/assign cw_ready = state\[cw_sel\] == FULL;/assign cw_ready = state[cw_sel] != DECODING;/'
edit stagger_control "$rtl/sequencer.sv" 's/      fetch_valid\[COLUMN_UNITS-1\] = fetch_b;/      fetch_valid[COLUMN_UNITS-1] = fetch_b_wait;/'

# mutants of the word register and controls, each a whole changed channel_buffer
edit mutant_96 "$rtl/channel_buffer.sv" 's/if (fetched\[u\]) begin/if (!fetched[u]) begin/'
edit stuck_at_1 "$rtl/channel_buffer.sv" "s/if (fetched\[u\]) begin/if (1'b1) begin/"
edit select_control "$rtl/channel_buffer.sv" 's/read_data\[fetched_sel\]/read_data[!fetched_sel]/'
edit stuck_at_0_control "$rtl/channel_buffer.sv" "s/if (fetched\[u\]) begin/if (1'b0) begin/"

prove tests/formal/summary_order.sby release control
prove tests/formal/word_schedule.sby covered covered_control
prove tests/formal/word_schedule_dual.sby ready settle_control take_control stagger_control
prove tests/formal/channel_word_dual.sby release mutant_96 stuck_at_1 select_control stuck_at_0_control

exit $status
