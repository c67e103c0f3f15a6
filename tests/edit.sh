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
