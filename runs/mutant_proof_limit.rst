Mutant 22 and the proof time limit
==================================

Mutant 22 inverts ``lane_en[1]`` in the clear of ``mu_negative`` in ``farrow_interp``. It changes no
output, and sign-off shows that with a property-directed search (ABC's ``pdr``) on an abstraction of
the design. When the proof finishes, the mutant is replaced and the release RTL scores 27 of 30. When
it does not, the mutant counts as a survivor and the score is 26, which is exactly the bar. CI at
7e0718e and the installed-kit sign-off of the release run both lost it, and the release record put
that down to CI running beside the sign-off. We measured the proof to find out.

Cause
-----

Every launch of the search runs under a CPU limit that the sign-off command sets itself::

   prlimit --cpu=31 --core=0 yosys-abc -c 'read_blif spread22.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

The proof of mutant 22 takes up to four launches. The first and third end within 7 s on a
counterexample that only the abstraction allows. The second launch proves the property if it
finishes. If it is cut at 31 s, the fourth launch tries a refined abstraction, which is cut too, and
the mutant survives. If the second launch finishes, a stricter proof of about the same size follows,
and when that one is cut the mutant is set aside and redrawn.

We kept the inputs of the second and fourth launches during a run and replayed them with the same
script and no limit. Both prove, but on this machine today both need more CPU time than the limit,
even with a core each:

.. list-table::
   :header-rows: 1

   * - Launch replayed
     - Alone on a core (CPU s)
     - Two copies on one core (CPU s each)
     - Limit (CPU s)
   * - second, which proves the property
     - 35.8, 39.2, 44.2
     - 40.4, 40.6
     - 31
   * - fourth, refined abstraction
     - 32.7, 34.3
     - 42.4, 42.5
     - 31

Eight earlier runs of the release RTL and its predecessors did finish the second launch, with ABC's
own clock at 11.7 to 20.5 s, against 24.7 to 30.6 s when we replayed the same search alone on a
core. So the time that this one proof needs moves between runs from under the limit to
about 40% over it, with the speed of the machine. Sharing a core with a second copy added 2% to 27%,
about as much as the spread between replays alone. Load from CI is therefore not what decides it.
Our run on its own lost the mutant, and one of the two runs that shared four cores did finish the
second launch.

Runs
----

Every run is ``signoff run signoff/bureya_dpd.toml --only mutants -j 4`` in a clean clone, pinned to
the same four cores. The machine also carried other users' jobs (load average 3 to 18).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - patience
     - Mutant 22
     - All
     - Control
     - Time (s)
   * - alone
     - 811500a (release RTL)
     - 4
     - survivor, second and fourth launch cut
     - 26 of 30
     - 16 of 20
     - 911
   * - two runs on the same four cores, first
     - 811500a
     - 4
     - set aside, stricter proof cut
     - 27 of 30
     - 16 of 20
     - 1658
   * - two runs on the same four cores, second
     - 811500a
     - 4
     - survivor
     - 26 of 30
     - 16 of 20
     - 1634
   * - two runs on the same four cores, both
     - 811500a
     - 16
     - survivor in both
     - 26 of 30
     - 16 of 20
     - 1824, 1826
   * - alone, 1.1 RTL
     - e262d0c
     - 4
     - not tried
     - 22 of 30, FAIL
     - 10 of 20, FAIL
     - 282

Fix
---

No setting of ours reaches this limit. With ``patience = 16`` in place of 4, both runs launched every
search with the same 31 s limit and every first proof with the same 20 s, and both lost the mutant
again. The sign-off help gives the proofs "about a minute" a mutant and names no setting for it. A
quieter CI schedule cannot help either, because the proof needed more than the limit with a core to
itself. So ``patience`` stays at 4 and the CI schedule stays as it is. Note also that ``patience``
can't move into the shared settings file while each kit's configuration sets it, because the command
refuses a key that an included file sets to another value.

The score has no margin beyond mutant 22, and 22 should be counted as a survivor when we plan: 26 of
30 on the release RTL, which is the bar. The margin has to come from the design's own bench catching
one more mutant, since an extra bench does not count at a release.

Release 1.1 RTL
---------------

At e262d0c the mutant check failed before any proof ran::

   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
   Not mapping memory \u_err_fifo.entry in module \proof (write clock 1 is incompatible with other clocks).

Each word of ``u_err_fifo.entry`` and each stage of ``w0_delay`` and ``w1_delay`` in every lane's
``farrow_interp`` now has its own gated clock. Yosys keeps each of these arrays as one memory with
several write clocks, ``memory_map`` leaves all seven unmapped, and ABC cannot read the model. The
draw kept mutant 22 (now ``farrow_interp.sv`` line 261), so once the arrays are split and the proofs
run again, the same search will decide the margin.

Not checked
-----------

- The ECO configuration's mutant check, which runs the same RTL and bench under the same limit.
- What sets the limit. It was 31 s for this RTL and 18 s or 22 s in runs of earlier RTL, always with
  ``patience = 4``.
- The stricter proof's input was not kept, so it was not replayed.
