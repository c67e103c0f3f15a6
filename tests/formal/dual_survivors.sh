#!/bin/sh
# Proofs for the two-unit copy's own survivors and unreached branch, run from the project root
# by make dual-proofs and make fast-proofs. Every task must end as its .sby file expects.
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

# Default draw survivor 20: in bank 3's route, bit 35 of the entries taken so far (port 0's
# or none) is inverted when port 1 does not route to bank 3. The control inverts the bit
# when port 1 does.
edit bank3_entries "$rtl/check_crossbar.sv" '71s/^        end$/        end else if (p == 1 \&\& b == 3) merge_dev[b][4*DEV_W-1] <= !(unit_tag_out[1:0] == 2'"'"'(b) \&\& port_dev[0][4*DEV_W-1]);/' _mutant
edit bank3_entries_control "$rtl/check_crossbar.sv" '69s/merge_dev\[b\] <= port_dev\[p\];/merge_dev[b] <= port_dev[p] ^ {p == 1 \&\& b == 3, 35'"'"'d0};/' _mutant

# sequencer.sv line 504, the fetch of the second block column at t = 60, needs the second
# half of a slot, which two units never enter. The control enters it.
edit one_half_control "$rtl/sequencer.sv" "s/if (t == 6'd63 \&\& COLUMN_UNITS == 1) begin/if (t == 6'd63) begin/"

# Seed 2 survivor 11: bit 71 of unit B's held channel word (symbol 5) inverted at the register
# output, which the hold feeds back, so the bit toggles in every cycle after a load. A
# decoding column reads symbol 5 an odd number of cycles after the load, and sees the true
# bit. The control moves the change to bit 59 (symbol 4), read an even number of cycles after.
edit symbol_hold "$rtl/symbol_select.sv" "28s/current <= word;/current <= word ^ (240'd1 << 191); end else begin current <= current ^ (240'd1 << 191);/" _mutant
edit symbol_hold_control "$rtl/symbol_select.sv" "28s/current <= word;/current <= word ^ (240'd1 << 179); end else begin current <= current ^ (240'd1 << 179);/" _mutant

prove tests/formal/crossbar_miter.sby bank3_entries_control bank3_entries
prove tests/formal/sequencer_invariants.sby one_half_control one_half
prove tests/formal/symbol_hold.sby symbol_hold_control symbol_hold

exit $status
