# Verdict helpers of the check drivers, sourced by ci.sh and signoff.sh
PENDING=signoff/pending
passed=0
failed=0
open=0
timings=

listed() {
  [ -f "$PENDING" ] && grep -q "^$1[[:space:]]" "$PENDING"
}

# A listed own check may fail; once it passes, its row must go.
check() {
  local key=$1
  shift
  echo "== $key"
  local start=$SECONDS
  "$@"
  local status=$?
  if [ "$1" != result ] && [ "$1" != result_early ] && [ "$1" != verdict ]; then
    echo "TIME $key $((SECONDS - start)) s"
    timings+="$key $((SECONDS - start)) s"$'\n'
  fi
  if [ "$status" -eq 0 ]; then
    if listed "$key"; then
      echo "FAIL $key passes but is still listed in $PENDING"
      failed=$((failed + 1))
    else
      echo "PASS $key"
      passed=$((passed + 1))
    fi
  elif listed "$key"; then
    echo "OPEN $key (listed in $PENDING)"
    open=$((open + 1))
  else
    echo "FAIL $key"
    failed=$((failed + 1))
  fi
}

# A sign-off log passes when its verdict line is there and is neither FAIL nor ERROR.
verdict() {
  local log=$1
  [ -f "$log" ] && ! grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$log" && grep -q "^SIGNOFF " "$log"
}
