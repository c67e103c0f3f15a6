#!/bin/sh
# Runs the order proofs of column_unit line 265 from the project root. Every task must end
# as its .sby file or its miter line below expects.
set -u

rtl=${PROOF_RTL:-rtl}
formal=${PROOF_OUT:-build/formal}
out=$formal/order
seconds=${PROOF_SECONDS:-1200}
status=0
mkdir -p "$out"

. tests/formal/prove.sh

edit rank_reversed "$rtl/smallest_four.sv" 's/rank\[b\] + 4.(ahead\[a\]\[b\]);/rank[b] + 4'"'"'(ahead[b][a]);/'
edit tie_dropped "$rtl/smallest_four.sv" 's/ahead\[a\]\[b\] = dev\[a\] <= dev\[b\];/ahead[a][b] = dev[a] < dev[b];/'
edit rank_shifted "$rtl/smallest_four.sv" 's/rank\[b\] + 4.(ahead\[a\]\[b\]);/rank[b] + 4'"'"'(ahead[a][b] || a == b);/'
edit order_reversed "$rtl/smallest_four.sv" 's/if (rank\[b\] == 4.(k)) begin/if (rank[b] == 4'"'"'(3 - k)) begin/'
edit rotated "$rtl/check_crossbar.sv" 's/port_dev\[2\*u\] = unit_dev0\[u\];/port_dev[2*u] = {unit_dev0[u][8:0], unit_dev0[u][35:9]};/'
edit later_in_first "$rtl/sequencer.sv" "s/iss_first_iter <= cur.iter == 5'd1;/iss_first_iter <= cur.iter == 5'd2;/"
edit old_in_first "$rtl/sequencer.sv" "s/bank_old\[b\] <= cur.iter != 5'd1;/bank_old[b] <= cur.iter != 5'd2;/"
edit no_first_slot "$rtl/sequencer.sv" 's/iss.first_slot <= cur.first;/iss.first_slot <= 1'"'"'b0;/'

# miter SMALLEST_FOUR STEP RANK OUTPUTS EXPECT: each output of the kept_order miter
# separately, with ABC's dsat; pass needs every output unsatisfiable
miter() {
  name=kept_order_$2_$3_$(basename "$(dirname "$1")")
  start=$(date +%s)
  yosys -q -l "$out/$name.yosys.log" -p "read_slang -G STEP=$2 -G RANK=$3 --top kept_order $1 tests/formal/kept_order.sv; prep -top kept_order; flatten; techmap; opt -fast; aigmap; write_aiger $out/$name.aig" > /dev/null 2>&1
  commands=""
  i=0
  while [ "$i" -lt "$4" ]; do
    commands="$commands read $out/$name.aig; cone -O $i; dsat;"
    i=$((i + 1))
  done
  timeout "$seconds" yosys-abc -c "$commands" > "$out/$name.log" 2>&1
  code=$?
  unsat=$(grep -c '^UNSATISFIABLE' "$out/$name.log")
  sat=$(grep -c '^SATISFIABLE' "$out/$name.log")
  if [ "$code" -ne 0 ] || [ $((unsat + sat)) -ne "$4" ]; then
    result="no result for $(($4 - unsat - sat)) outputs"
    ok=1
  elif [ "$sat" -eq 0 ]; then
    result=PASS
    [ "$5" = pass ]
    ok=$?
  else
    result="FAIL on $sat outputs"
    [ "$5" = fail ]
    ok=$?
  fi
  echo "kept_order step $2 rank $3 ($1): $result after $(( $(date +%s) - start )) s, expected $5"
  [ "$ok" -eq 0 ] || status=1
}

miter "$rtl/smallest_four.sv" 0 0 210 pass
miter "$out/rank_reversed/smallest_four.sv" 0 0 210 fail
for rank in 0 1 2 3; do
  miter "$rtl/smallest_four.sv" 1 "$rank" 1 pass
done
miter "$out/tie_dropped/smallest_four.sv" 1 1 1 fail
miter "$out/rank_shifted/smallest_four.sv" 1 0 1 fail
miter "$rtl/smallest_four.sv" 2 0 1 pass
miter "$out/order_reversed/smallest_four.sv" 2 0 1 fail

prove tests/formal/entry_route.sby release control
prove tests/formal/old_route.sby release control
prove tests/formal/copy_history.sby control_old control_first release

exit $status
