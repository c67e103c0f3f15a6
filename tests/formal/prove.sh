. tests/edit.sh

# sby_file SBY: the .sby file to run from tests/formal, or for another source copy ($rtl) or output
# folder ($formal) a copy in $out that reads those instead of rtl/ and build/formal/
sby_file() {
  if [ "$rtl" = rtl ] && [ "$formal" = build/formal ]; then
    basename "$1"
    return
  fi
  mkdir -p "$out"
  copy=$(realpath "$out")/$(basename "$1")
  sed -e "s|\.\./\.\./rtl/|$(realpath "$rtl")/|" -e "s|\.\./\.\./build/formal/|$(realpath "$formal")/|" "$1" > "$copy"
  if grep -q '\.\./\.\./' "$copy"; then
    echo "$1 reads a file outside $rtl and $formal" >&2
    return 1
  fi
  echo "$copy"
}

# prove SBY TASK...: runs tasks of an .sby file into $out, fails the script unless each ends as the file expects
prove() {
  sby=$1
  shift
  for task in "$@"; do
    dir=$(realpath "$out")/$(basename "$sby" .sby)_$task
    rm -rf "$dir"
    start=$(date +%s)
    if ! file=$(sby_file "$sby"); then
      echo "$(basename "$sby" .sby) $task: not run"
      status=1
      continue
    fi
    (cd tests/formal && timeout "$seconds" sby -f "$file" -d "$dir" "$task") > "$dir.log" 2>&1
    code=$?
    result=$(grep -o 'DONE ([A-Z]*' "$dir.log" | tail -1 | cut -c7-)
    echo "$(basename "$sby" .sby) $task: ${result:-no result} after $(( $(date +%s) - start )) s, exit $code"
    [ "$code" -eq 0 ] || status=1
  done
}
