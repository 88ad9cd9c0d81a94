#!/usr/bin/env bash
# Check one model configuration: check.sh DIR NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or "fail:" and the error that the counterexample must
# print, with "|" between errors that can each come first.
set -euo pipefail

dir=$1
name=$2
source=$3
expect=$4
shift 4
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model $name: $tool not found" >&2
    exit 1
  fi
done

if [ ! -s "$source" ]; then
  echo "model $name: $source is missing or empty" >&2
  exit 1
fi

# The configured copy is written over its output path, so a source that
# already sits there would be read back empty.
if [ "$(realpath -m "$source")" = "$(realpath -m "$dir/$name.m")" ]; then
  echo "model $name: source and configured copy are the same file" >&2
  exit 1
fi

# configuration
edits=()
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $constant: .*;$" "$source")" != 1 ]; then
    echo "model $name: no single constant $constant in $source" >&2
    exit 1
  fi
  edits+=(-e "s/^  $constant: .*;$/  $constant: $value;/")
done
sed -e '' "${edits[@]}" "$source" > "$dir/$name.m"

# Deadlock is checked by the liveness property of each model, which also
# catches states that can only loop among themselves.
rumur --quiet --threads "$threads" --deadlock-detection off --pack-state off \
  --output "$dir/$name.c" "$dir/$name.m"
cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread

# run
start=$(date +%s)
status=0
timeout "$limit" "$dir/$name" > "$dir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/$name.log" | tail -n 1)
states=${states:-?}

verdict=""
case $expect in
  pass)
    # An empty model also ends with no error found, after 0 states.
    if [ "$status" = 0 ] && grep -q "No error found" "$dir/$name.log" \
       && [ "$states" != "?" ] && [ "$states" -gt 0 ]; then
      verdict="passed"
    fi
    ;;
  fail:*)
    wanted=${expect#fail:}
    patterns=()
    IFS='|' read -r -a errors <<< "$wanted"
    for error in "${errors[@]}"; do
      patterns+=(-e "$error")
    done
    if [ "$status" = 1 ] && grep -qF "${patterns[@]}" "$dir/$name.log" \
       && grep -q "error(s) found" "$dir/$name.log"; then
      verdict="expected counterexample: $(awk '/violated:/ { print; exit } /error trace for the error/ { show = 1; next } show && NF { print; exit }' "$dir/$name.log" | sed 's/^[[:space:]]*//')"
    fi
    ;;
esac

if [ "$status" = 124 ]; then
  echo "model $name: no result within $limit s" >&2
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "model $name: unexpected result (exit $status), see $dir/$name.log" >&2
  awk '/error trace for the error|violated|No error found/ { show = 3 } show > 0 && NF { print; show-- }' \
    "$dir/$name.log" | head -n 4 >&2
  exit 1
fi

printf '%-38s %10s %6s s  %s\n' "$name" "$states" "$seconds" "$verdict" | tee -a "$dir/summary.txt"
