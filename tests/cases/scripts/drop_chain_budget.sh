#!/bin/sh
set -e

# COPY WITHOUT THE CHAIN OUTPUT BUDGET
test "$(grep -c '^set_output_delay .* -max .*chain_out_' "$1")" -gt 0
sed '/^set_output_delay .* -max .*chain_out_/d' "$1" > "$2"
