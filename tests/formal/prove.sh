# prove SBY TASK: runs one task of an .sby file into $out, fails the script unless it ends as the file expects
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
