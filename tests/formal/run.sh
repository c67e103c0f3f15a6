#!/bin/sh
# Runs the proofs from the project root. Every task must end as its .sby file expects.
set -u

rtl=${PROOF_RTL:-rtl}
formal=${PROOF_OUT:-build/formal}
out=$formal
seconds=${PROOF_SECONDS:-1200}
status=0

. tests/formal/prove.sh

# mutants of the word register and their controls, each a changed channel_buffer under a
# module name of its own for the miter that holds both
edit mutant_96 "$rtl/channel_buffer.sv" 's/if (fetched\[u\]) begin/if (!fetched[u]) begin/' _mutant
edit stuck_at_1 "$rtl/channel_buffer.sv" "s/if (fetched\[u\]) begin/if (1'b1) begin/" _mutant
edit select_control "$rtl/channel_buffer.sv" 's/read_data\[fetched_sel\]/read_data[!fetched_sel]/' _mutant
edit stuck_at_0_control "$rtl/channel_buffer.sv" "s/if (fetched\[u\]) begin/if (1'b0) begin/" _mutant

# controls of the schedule
edit settle_control "$rtl/sequencer.sv" "s/settle <= 1'b1;/settle <= 1'b0;/"
edit take_control "$rtl/channel_loader.sv" 's/assign cw_ready = state\[cw_sel\] == FULL;/assign cw_ready = state[cw_sel] != DECODING;/'
edit covered_control "$rtl/sequencer.sv" 's/unit_valid\[u\] = unit_decode\[2\];/unit_valid[u] = unit_decode[1];/'

# control of the summary order
edit control "$rtl/check_bank.sv" 's/entry_key(copy\[ENTRY_W\*i +: ENTRY_W\]) < entry_key/entry_key(copy[ENTRY_W*i +: ENTRY_W]) > entry_key/'

prove tests/formal/summary_order.sby release control
prove tests/formal/word_schedule.sby ready settle_control take_control covered covered_control
prove tests/formal/channel_word.sby mutant_96 stuck_at_1 select_control stuck_at_0_control

exit $status
