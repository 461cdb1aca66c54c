# Named steps of a check script, counted as they pass or fail
# The caller sets out, the folder of the steps' logs.
passed=0
failed=0
failures=()

# Run one named step and count its outcome
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
    echo "   FAIL $name ($((SECONDS - start)) s); log in $out/$name.log"
  fi
}

# Print the tally and set the exit status
finish_steps() {
  echo
  if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
