# Hand-off read-back inputs

Hand-written inputs of the hand-off read-back (`make check-handoff`). `handoff_top.v` is a stand-in
chip top that places `bureya_dpd` as a hard block and brings every port out under its own name.
`clocks.sdc` gives that top its core clock and the block's 5% cell derate, which the Liberty model's
delay arcs lack. `ports.sdc` sets the symbol input and DAC output budgets from the clock port's edge,
and the flat block is timed with the same lines, so both sides see one set of port constraints.
