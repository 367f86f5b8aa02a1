#!/bin/sh
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$(cd "$model_dir/../.." && pwd)/build/murphi
mkdir -p "$build_dir"
status=0

# Build one model, with CONSTANT cleared, a size set as NAME=VALUE and a
# cover point dropped when given, and run its verifier. A design run must end
# with no error; a variant run must end in a counterexample.
verify() {
  name=$1
  source=$model_dir/$2.m
  constant=${3:-}
  size=${4:-}
  drop=${5:-}
  model=$build_dir/$name.m
  log=$build_dir/$name.log

  # A variant runs on one thread, so that its counterexample is the same
  # shortest one every time.
  threads=4
  if [ -n "$constant" ]; then
    threads=1
    sed "s/^  $constant: true;/  $constant: false;/" "$source" > "$model"
    if ! grep -q "^  $constant: false;" "$model"; then
      echo "$name: FAIL, no constant $constant"
      status=1
      return
    fi
  else
    cp "$source" "$model"
  fi

  if [ -n "$size" ]; then
    size_name=${size%%=*}
    size_value=${size#*=}
    sed -i "s/^  $size_name: [0-9][0-9]*;/  $size_name: $size_value;/" "$model"
    if ! grep -q "^  $size_name: $size_value;" "$model"; then
      echo "$name: FAIL, no size $size_name"
      status=1
      return
    fi
  fi

  # rumur skips the liveness check once a cover point is missed, so a cover
  # point that the size cannot reach is taken out of the copy.
  if [ -n "$drop" ]; then
    if [ "$(grep -c "cover \"$drop\"" "$model")" -ne 1 ]; then
      echo "$name: FAIL, no cover point $drop"
      status=1
      return
    fi
    sed -i "/cover \"$drop\"/d" "$model"
  fi

  if ! rumur --threads $threads --deadlock-detection stuck --output "$build_dir/$name.c" "$model" > "$build_dir/$name.rumur.log" 2>&1; then
    echo "$name: FAIL, rumur stopped (see $build_dir/$name.rumur.log)"
    status=1
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread > "$build_dir/$name.cc.log" 2>&1; then
    echo "$name: FAIL, cc stopped (see $build_dir/$name.cc.log)"
    status=1
    return
  fi

  start=$(date +%s)
  timeout 300 "$build_dir/$name" > "$log" 2>&1
  rc=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  found=$(sed -n '/error trace for the error:/{n;n;p;q}' "$log" | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion /')
  if [ -z "$found" ]; then
    found=$(grep -m 1 -e 'liveness property .* violated' -e 'cover .* not hit' "$log" | sed 's/^[[:space:]]*//')
  fi
  steps=$(grep -c '^Rule ' "$log")

  if [ $rc -eq 124 ]; then
    echo "$name: FAIL, time-out after $seconds s"
    status=1
  elif [ -z "$constant" ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "$name: PASS, $states states, $seconds s"
    else
      echo "$name: FAIL, ${found:-see $log}, $states states, $seconds s"
      status=1
    fi
  else
    if [ -n "$found" ] && ! echo "$found" | grep -q 'not hit'; then
      echo "$name: FOUND, $found, $steps steps, $states states, $seconds s"
    else
      echo "$name: FAIL, variant not caught, $states states, $seconds s"
      status=1
    fi
  fi
}

if [ "${1:-}" = faults ]; then
  verify messages_no_response_fence messages RESPONSE_FENCE
  verify messages_fetch_ends_at_fill messages FETCH_ENDS_AT_FILL_DONE
  verify messages_entry_kept_for_drain messages FREE_AT_FILL
  verify pipeline_no_drain_list pipeline SEPARATE_DRAIN_LIST
  verify pipeline_no_write_reservation pipeline WRITE_RESERVATION
  verify pipeline_no_set_interlock pipeline SET_INTERLOCK
  verify pipeline_join_to_fewer_free pipeline JOIN_TO_MORE_FREE
  verify pipeline_joint_without_margin pipeline JOINT_MARGIN SRAM_WAITERS=1
else
  verify messages messages
  verify pipeline pipeline "" "" "join takes the last free waiter"
  verify pipeline_full_store pipeline "" SRAM_WAITERS=1 "join beside a running drain"
fi

exit $status
