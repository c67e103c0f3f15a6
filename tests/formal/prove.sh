# edit TASK FILE SED_EXPRESSION [SUFFIX]: a copy of the frozen file in $out/TASK with one line
# changed, and the module renamed when SUFFIX is given
edit() {
  mkdir -p "$out/$1"
  result="$out/$1/$(basename "$2" .sv)${4:-}.sv"
  sed -e "s/^module \([a-z0-9_]*\)/module \1${4:-}/" -e "$3" "$2" > "$result"
  changed=$(diff "$2" "$result" | grep -c '^>')
  expected=$([ -n "${4:-}" ] && echo 2 || echo 1)
  if [ "$changed" -ne "$expected" ]; then
    echo "$result: expected $expected changed lines, got $changed"
    exit 1
  fi
}

# prove SBY TASK...: runs tasks of an .sby file into $out, fails the script unless each ends as the file expects
prove() {
  sby=$1
  shift
  for task in "$@"; do
    dir=$(realpath "$out")/$(basename "$sby" .sby)_$task
    rm -rf "$dir"
    start=$(date +%s)
    (cd tests/formal && timeout "$seconds" sby -f "$(basename "$sby")" -d "$dir" "$task") > "$dir.log" 2>&1
    code=$?
    result=$(grep -o 'DONE ([A-Z]*' "$dir.log" | tail -1 | cut -c7-)
    echo "$(basename "$sby" .sby) $task: ${result:-no result} after $(( $(date +%s) - start )) s, exit $code"
    [ "$code" -eq 0 ] || status=1
  done
}
