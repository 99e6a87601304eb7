#!/bin/bash
# Four-state simulation from all X for the project's own checks: simulate.sh TOP FILES..
set -euo pipefail
top=$1
shift

# Kit cells, in the RTL wrappers too, run on their functional models without timing. Flops and
# latches get a unit delay, so that no data overtakes a clock that passes zero-delay buffers.
exec poppy sim --top "$top" --seed 1 --threads 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY=#1 "$@"
