#!/bin/bash
# usage: mutants_again.sh LEVEL FUNCTION_LOG OUT
#
# Stand-in for the open row LEVEL:mutants:run of signoff/pending, which a fault of the
# sign-off command's mutants check left there: at times a run's bench does not start
# ("Text file busy"), and the check ends in error before any mutant runs. The row keeps
# CI from failing on that alone; this script keeps the mutants from going unjudged.
#
# It reads the verdict line (the last line that starts with "SIGNOFF ") of a level's
# function sign-off run in FUNCTION_LOG:
# - no open check: nothing to do, pass;
# - the mutants check open and no other: run the mutants check once more, alone, with its
#   own output folder OUT, and pass only if that run's verdict line names no open, failed
#   or errored check;
# - any other open check, a failed run, or no verdict line that it can read: fail.

set -o pipefail
level=$1
function_log=$2
out=$3
test -n "$level" && test -n "$function_log" && test -n "$out" || { echo "usage: $0 LEVEL FUNCTION_LOG OUT"; exit 2; }
test -f "$function_log" || { echo "mutants-again: $function_log is missing"; exit 1; }

verdict=$(grep -E '^SIGNOFF ' "$function_log" | tail -n 1)
if ! [[ $verdict =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN)\ $level[\ :] ]]; then
  echo "mutants-again: $level: no passing verdict line for $level in $function_log: ${verdict:-none}"
  exit 1
fi
if [[ $verdict =~ (failed|errors?): ]]; then
  echo "mutants-again: $level: the function run failed: $verdict"
  exit 1
fi
if ! [[ $verdict =~ \;\ open:\ ([^\;]*) ]]; then
  echo "mutants-again: $level: no check open in the function run"
  exit 0
fi
open=${BASH_REMATCH[1]}
if [ "$open" != "mutants" ]; then
  echo "mutants-again: $level: checks open other than mutants ($open): $verdict"
  exit 1
fi

echo "mutants-again: $level: the function run left the mutants check open; running it again alone in $out"
signoff run "signoff/$level.toml" --only mutants --out "$out" 2>&1 | tee "$out.log"
status=$?
again=$(grep -E '^SIGNOFF ' "$out.log" | tail -n 1)
if [ $status -ne 0 ] || ! [[ $again =~ ^SIGNOFF\ PARTIAL\ $level[\ :] ]] || [[ $again =~ (open|failed|errors?): ]]; then
  echo "mutants-again: $level: the mutants check did not pass again: ${again:-no verdict line}"
  exit 1
fi
echo "mutants-again: $level: the mutants check passed when run again alone"
