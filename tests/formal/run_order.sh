#!/bin/sh
# Runs the order proofs of column_unit line 265 from the project root. Every task must end
# as its .sby file or its miter line below expects.
set -u

out=build/formal/order
seconds=${PROOF_SECONDS:-1200}
status=0
mkdir -p "$out"

# mutate FILE SED_EXPRESSION NAME: exactly one line of the frozen file must change
mutate() {
  mkdir -p "$out/$3"
  sed -e "$2" "$1" > "$out/$3/$(basename "$1")"
  changed=$(diff "$1" "$out/$3/$(basename "$1")" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "$3: expected one line of $1 changed, got $changed"
    exit 1
  fi
}

mutate rtl/smallest_four.sv 's/rank\[b\] + 4.(ahead\[a\]\[b\]);/rank[b] + 4'"'"'(ahead[b][a]);/' rank_reversed
mutate rtl/smallest_four.sv 's/ahead\[a\]\[b\] = dev\[a\] <= dev\[b\];/ahead[a][b] = dev[a] < dev[b];/' tie_dropped
mutate rtl/smallest_four.sv 's/rank\[b\] + 4.(ahead\[a\]\[b\]);/rank[b] + 4'"'"'(ahead[a][b] || a == b);/' rank_shifted
mutate rtl/smallest_four.sv 's/if (rank\[b\] == 4.(k)) begin/if (rank[b] == 4'"'"'(3 - k)) begin/' order_reversed
mutate rtl/check_crossbar.sv 's/port_dev\[2\*u\] = unit_dev0\[u\];/port_dev[2*u] = {unit_dev0[u][8:0], unit_dev0[u][35:9]};/' rotated
mutate rtl/sequencer.sv "s/iss_first_iter <= cur.iter == 5'd1;/iss_first_iter <= cur.iter == 5'd2;/" later_in_first
mutate rtl/sequencer.sv "s/bank_old\[b\] <= cur.iter != 5'd1;/bank_old[b] <= cur.iter != 5'd2;/" old_in_first
mutate rtl/sequencer.sv 's/iss.first_slot <= cur.first;/iss.first_slot <= 1'"'"'b0;/' no_first_slot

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

. tests/formal/prove.sh

miter rtl/smallest_four.sv 0 0 210 pass
miter "$out/rank_reversed/smallest_four.sv" 0 0 210 fail
for rank in 0 1 2 3; do
  miter rtl/smallest_four.sv 1 "$rank" 1 pass
done
miter "$out/tie_dropped/smallest_four.sv" 1 1 1 fail
miter "$out/rank_shifted/smallest_four.sv" 1 0 1 fail
miter rtl/smallest_four.sv 2 0 1 pass
miter "$out/order_reversed/smallest_four.sv" 2 0 1 fail

prove tests/formal/entry_route.sby release
prove tests/formal/entry_route.sby control
prove tests/formal/old_route.sby release
prove tests/formal/old_route.sby control
prove tests/formal/copy_history.sby control_old
prove tests/formal/copy_history.sby control_first
prove tests/formal/copy_history.sby release

exit $status
