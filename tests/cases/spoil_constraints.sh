#!/usr/bin/env bash
# Writes a spoiled copy of a level's functional constraints for the CI flow
# gate's bad-input run: the input delays of the up_ stream are gone, which
# leaves those inputs unconstrained, and one constraint names a port that
# doesn't exist.
# usage: tests/cases/spoil_constraints.sh GOOD_MODE.sdc BAD_FOLDER
set -euo pipefail
good=$1
bad=$2
mkdir -p "$bad"
for file in "$(dirname "$good")"/*.sdc; do
  sed -e '/upstream_inputs/d' "$file" > "$bad/$(basename "$file")"
done
echo "set_input_delay 1.0 -clock clk [get_ports no_such_port]" >> "$bad/$(basename "$good")"
