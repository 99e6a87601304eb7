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

| Command | Result |
|---|---|
| `python3 model/test_model.py` | self-check, ends with `N passed, N failed`, exit 1 on any failure |
| `python3 model/make_cases.py` | rewrites tests/cases |
| `python3 model/make_cases.py --check` | exit 1 if tests/cases differ from what the generator writes |
| `python3 model/bureya_model.py tests/cases/workload` | case summary: per lane t0, symbols, intervals, underruns, clipping, latency |
| `... --trace 1 --cycles 40:60` | per cycle P, wrap, sym_ready, mu, phi, interpolator, oscillator and mixer of one lane |

The model uses plain Python integers and needs nothing beyond the standard library.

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
| readback.hex | table image after all records, then REC_DROPPED and REC_APPLIED, counted from reset |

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
- A record for carrier C (4 here) is dropped like those for 5 to 7.
- REC_APPLIED and REC_DROPPED count from reset, so their read-backs hold only if the block is reset
  before the case.
