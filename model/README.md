# Reference model and golden vectors

`bureya_model.py` computes what bureya_dpd puts on `dac_data` in every core cycle after the CTRL write
that enables its lanes, to the bit, from the arithmetic and lane schedule of *Bureya-DPD specification*.
Each lane is stepped in lane cycles (lead phase, wraps, symbol requests, table lookup, polyphase filter,
Farrow interpolator, oscillator, mixer), and the combiner places composite sample k in cycle k + 27. The
same file holds the register and table image that APB writes build, and the LMS engine, which applies
error records in order to that image. `make_cases.py` sets up each case through APB writes, runs the
model and writes tests/cases/<case>/ in the golden vector format. `test_model.py` checks the model
against hand-worked values, replays every committed case from its files alone and regenerates the
cases to compare them with the committed ones.

The carrier count is a parameter of all three scripts (`--carriers`, default 3, which is the
NUM_CARRIERS the design is built with). It sets the lanes that exist, the length of sym.hex (C L
words) and the carriers whose records are dropped (C to 7). The committed cases are for C = 3 and use
lanes 0 to 2 only. The generator accepts 3 to 5, because the latency cases need three lanes.

| Command | Result |
|---|---|
| `python3 model/test_model.py` | self-check, ends with `N passed, N failed`, exit 1 on any failure |
| `... --cases build/x/cases --carriers 3` | the same, on another case folder |
| `python3 model/make_cases.py` | rewrites tests/cases |
| `python3 model/make_cases.py --check` | exit 1 if tests/cases differ from what the generator writes, or hold files it does not write |
| `python3 model/bureya_model.py tests/cases/workload` | case summary: per lane t0, symbols, intervals, underruns, clipping, latency |
| `... --trace 1 --cycles 40:60` | per cycle P, wrap, sym_ready, mu, phi, interpolator, oscillator and mixer of one lane |

A replay fails when a setup write goes to an unmapped address (a lane of C or more, for example),
when CTRL enables a lane of C or more, or when a record hits a table entry that a lane reads in the
case.

The model uses plain Python integers and needs nothing beyond the standard library.

## Lanes of the cases

| Case | Lanes enabled | Notes |
|---|---|---|
| workload | 0, 1, 2 | every lane at STEP 0x4000_0000, latency on lane 0 symbol 0, records to unread entries of lanes 0 to 2 and dropped ones for carriers 3 to 7 |
| latency_q | 1 | STEP 0x4000_0000 |
| latency_d | 2 | STEP 0x3000_0000 |
| latency_n | 0 | STEP 0x3333_3333 |
| underrun | 1, 2 | lane 1 runs out of symbols, lane 2 misses its first symbol and a burst of four |
| mixed | 0, 1, 2 | STEP 0x4000_0000, 0x3000_0000 and 0x3333_3333, every oscillator entry on lane 2, combiner saturates |
| extreme | 0, 1, 2 | STEP written above its limit on lanes 0 and 2, every tap -32768 on lane 1 |
| lms_order | 0, 2 | records for lane 1 (disabled) and carriers 3 to 7 are dropped |

Lanes that depend on C are chosen from it. latency_n runs on lane 3 mod C, underrun uses the last
lane beside lane 1, and extreme puts its every-tap -32768 lane and its fixed-oscillator lane on the
last two lanes. So `--carriers 4` gives the four-lane case set, with latency_n on lane 3, underrun
on lanes 1 and 3 and extreme on lanes 0, 2 and 3.

## How the vectors map onto the specification

Cycle c of dac.hex is lane cycle c of the specification, the clock period after edge E0 + c, where E0
is the edge at which CTRL is written. Every lane of a case is enabled by that one write.

| Vector item | Specification |
|---|---|
| meta t0 | the cycle of the reference lane's first wrap (j = 0), in which `sym_ready` is high |
| stream entry i of a lane | symbol n = i, taken at edge E0 + t(2n) + 1; an entry with valid = 0, or any request past the last entry, is an underrun and gives the point (0, 0) |
| dac.hex word c | composite sample c - 27, summed over the enabled lanes, scaled and saturated; 0 for c < 27 |
| `dac_valid` | OUT_EN of four cycles earlier, so 1 from cycle 4 |
| meta latency 26 | first non-zero dac.hex word minus (t(2n) + 1) for the isolated symbol n; the generator refuses a case where this is not 26 |
| readback.hex | table entries that records address after all records (entries never written excluded), then REC_DROPPED and REC_APPLIED, counted from reset |

Records are applied to entries that no lane reads during the case, so their timing against the lane
reads does not matter and the model applies them after the run. Table entries that an underrun entry's
data would address are never written, so a lane that uses table data on an underrun reads an entry
that holds no known value.

## Readings of the specification

The text leaves a few points open. The model takes the readings below.

- The lead phase has no carry in lane cycle 0, since P[0] is PHASE and W[t] is defined from cycle 1. With
  PHASE = 0 and STEP = 0x4000_0000 the first wrap is in cycle 4, not in cycle 0.
- No width is given for the filter sum, the interpolator terms or the LMS difference. The model keeps
  them exact. The extreme case reaches a filter sum that needs 35 signed bits. The interpolator's b and
  c need up to 20 signed bits and d 19, and old - delta in the LMS needs 19 signed bits at MU = 0xFFFF.
- STEP is compared unsigned, so a write of 0xFFFF_FFFF stores 0x4000_0000.
- The interpolator's sat16 never acts. The largest sum of the magnitudes of the Lagrange weights is
  1.25 (at mu = 0.5), so the factor 0.75 keeps f within 30720.
- The combiner masks by "the enable bit in that cycle" without saying whether that is the sample's lane
  cycle or the cycle of the sum stage. No case changes CTRL, so the vectors do not depend on it.
- A record for carrier C (3 here) is dropped like those for 4 to 7.
- REC_APPLIED and REC_DROPPED count from reset, so their read-backs hold only if the block is reset
  before the case.
