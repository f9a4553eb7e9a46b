#!/bin/sh
# ECO with up to three tries
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch, where a new cell
# took the pin's access point. That pin is listed, and the next try routes its net again.
pins=$BUILD_DIR/eco_blocked_pins.txt
: > "$pins"
for attempt in 1 2 3; do
  log=$BUILD_DIR/logs/eco_try$attempt.log
  if ${OPENROAD:-openroad} -no_init -exit flow/eco.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  cat "$log"
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  [ -n "$pin" ] || exit 1
  echo "$pin" >> "$pins"
  echo "try $attempt stopped on $pin without an access point; routing its net again"
done
exit 1
