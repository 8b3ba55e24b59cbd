#!/usr/bin/env bash
# Fails when a program that the flow and the checks call is not installed
status=0
for program in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys; do
  if ! command -v "$program" >/dev/null; then
    echo "not installed: $program"
    status=1
  fi
done
exit $status
