. tests/edit.sh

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
