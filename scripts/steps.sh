# ============================================================================
# steps.sh : named check steps with logs and a tally
# ============================================================================

# Sourced by ci.sh and signoff.sh, which set $out first
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/    /'
  fi
}

tally() {
  echo "$1: ${failures[*]:-no failures}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
