# Routing gate cases

Hand-written stage reports for `scripts/check_route.py`, which must fail on both. `violations.rpt` has
router violations, unrouted nets, a setup miss at ss that `pending` does not list and a hold miss at ff
that it does. `truncated.rpt` ends before the extracted timing.
