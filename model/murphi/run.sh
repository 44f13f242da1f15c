#!/bin/sh
# Model checking of the reorder rules: both Murphi models in each of their configurations
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
mkdir -p "$out"
status=0

# check MODEL NAME [CONSTANT=VALUE ...]
# The model's constants are set by rewriting their lines, and a constant that is not found
# fails the run, so a configuration cannot silently fall back to the defaults.
check() {
  model=$1
  name=$2
  shift 2
  source="$out/${model}_$name.m"
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "$model $name: no constant $constant"
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  rumur --threads 2 --deadlock-detection off --colour off --output "$out/${model}_$name.c" "$source"
  gcc -O2 -mcx16 -o "$out/${model}_$name" "$out/${model}_$name.c" -lpthread
  log="$out/${model}_$name.log"
  start=$(date +%s)
  if timeout 300 "$out/${model}_$name" > "$log" 2>&1 && grep -q "No error found" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log")
  printf '%-12s %-10s %-5s %10s states %5s s\n' "$model" "$name" "$result" "${states:-?}" "$seconds"
  grep -E "failed|violated|read of undefined|not hit" "$log" | head -5 || true
}

# message model: one flow, two flows sharing one or two contexts, three flows in one set
check reorder_msg single FLOWS=1 PACKETS=14 START0=9
check reorder_msg pair
check reorder_msg pair2 CONTEXTS=2
check reorder_msg trio FLOWS=3 CONTEXTS=2 PACKETS=3 LOSSES=0 RESENDS=0

# pipeline model: lost packet and timeouts, beyond-window drains, duplicates
check bank_pipe timeout
check bank_pipe beyond PACKETS=4 PACKETS0=4 PACKETS1=1 START1=7 LOSSES=0
check bank_pipe duplicate PACKETS1=1 START1=7 LOSSES=0 RESENDS=1

exit $status
