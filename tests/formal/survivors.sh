#!/bin/sh
# Proofs that release 1.1's survivors of the mutant draws with seeds 2, 3 and 4 change no
# output, run from the project root. Every task must end as its .sby file expects.
set -u

rtl=${PROOF_RTL:-rtl}
formal=${PROOF_OUT:-build/formal}
out=$formal
seconds=${PROOF_SECONDS:-1200}
status=0

. tests/formal/prove.sh

# Seed 2 survivor 1 (the decode flag of stage 5 stuck at 1) changes the failing count only in
# cycles where stage 14 holds no decoded column, so it needs no bank syndrome then. The control
# drops the decode flag at offset 5, which the banks still write back.
edit decode_flag_control "$rtl/sequencer.sv" 's/      iss\.decode <= go \&\& !cur\.output_pass;/      iss.decode <= go \&\& !cur.output_pass \&\& t != 6'"'"'d5;/'

# Seed 3 survivor 92 (the hold of in_use stuck at 1) sets in_use whenever the sequencer is busy,
# so it needs the sequencer busy without in_use only in a take. The control sets in_use only
# on a take while in_use is already set.
edit in_use_idle_control "$rtl/sequencer.sv" 's/      if (cw_take) begin/      if (cw_take \&\& in_use) begin/'

# seed 2 survivor 16, the route condition of port 1 and bank 3 stuck at 1 for the syndrome term,
# and the syndrome term of bank 3 inverted in bit 0 as its control
edit syndrome_route "$rtl/check_crossbar.sv" '71s/^        end$/        end else if (p == 1 \&\& b == 3) merge_syn[b] <= port_syn[p];/' _mutant
edit syndrome_route_control "$rtl/check_crossbar.sv" '70s/merge_syn\[b\] <= port_syn\[p\];/merge_syn[b] <= port_syn[p] ^ 4'"'"'(b == 3);/' _mutant

# seed 4 survivor 25, bit 1 of port 0's route stuck at 0 in its compare with bank 3, and the same
# for port 1 as its control
edit port0_row "$rtl/check_crossbar.sv" 's/        if (unit_tag_out\[2\*p +: 2\] == 2'"'"'(b)) begin/        if ((p == 0 \&\& b == 3 ? {1'"'"'b0, unit_tag_out[0]} : unit_tag_out[2*p +: 2]) == 2'"'"'(b)) begin/' _mutant
edit port0_row_control "$rtl/check_crossbar.sv" 's/        if (unit_tag_out\[2\*p +: 2\] == 2'"'"'(b)) begin/        if ((p == 1 \&\& b == 3 ? {1'"'"'b0, unit_tag_out[2]} : unit_tag_out[2*p +: 2]) == 2'"'"'(b)) begin/' _mutant

# Seed 2 survivor 23 (the output-only pass reads the banks) and survivor 98 (a write in the kill
# cycle, taken here in every bank and both macros) add writes that no decoding column reads. The
# controls leave out the bank read of the column at t = 5, or the write of check address 5, so that
# a later slot reads a word not written since the codeword started.
edit output_pass "$rtl/sequencer.sv" 's/            if (row\[u\]\[i\] == 2'"'"'(b) \&\& go \&\& !cur\.output_pass) begin/            if (row[u][i] == 2'"'"'(b) \&\& go) begin/'
edit output_pass_control "$rtl/sequencer.sv" 's/            if (row\[u\]\[i\] == 2'"'"'(b) \&\& go \&\& !cur\.output_pass) begin/            if (row[u][i] == 2'"'"'(b) \&\& go \&\& !cur.output_pass \&\& t != 6'"'"'d5) begin/'
edit kill_write "$rtl/check_bank.sv" 's/      \.write_valid(wb_valid \&\& !kill \&\& wb_sel == 1'"'"'(m)),/      .write_valid(wb_valid \&\& wb_sel == 1'"'"'(m)),/'
edit kill_write_control "$rtl/check_bank.sv" 's/      \.write_valid(wb_valid \&\& !kill \&\& wb_sel == 1'"'"'(m)),/      .write_valid(wb_valid \&\& !kill \&\& wb_sel == 1'"'"'(m) \&\& wb_addr != 6'"'"'d5),/'

for task in ${PROOF_TASKS:-decode_flag_control in_use_idle_control port0_row_control syndrome_route_control \
                          output_pass_control kill_write_control \
                          decode_flag in_use_idle port0_row syndrome_route output_pass kill_write}; do
  case $task in
    decode_flag* | in_use_idle*) prove tests/formal/sequencer_invariants.sby "$task" ;;
    output_pass* | kill_write*) prove tests/formal/fresh_copies.sby "$task" ;;
    *) prove tests/formal/crossbar_miter.sby "$task" ;;
  esac
done

exit $status
