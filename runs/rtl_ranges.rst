Register ranges from 0 and the RTL comparison
=============================================

The sign-off RTL comparison failed in every full sign-off on 1,266 registers. Its RTL reader numbers
the bits of an array register whose packed range does not start at 0 from 0 (``first_carry [35:5]``
reads as ``[30:0]``), while synthesis keeps the declared indices, so the carry-save rows of the
interpolator, the filter and the mixer and everything they feed were paired with the wrong partner.
We removed the cause in the RTL at commit 040f5cc: every register range now starts at 0, and the
index expressions that use it are shifted. No function changes.

.. list-table::
   :header-rows: 1

   * - Module
     - Register
     - Range before
     - Range now
   * - ``farrow_interp``
     - ``first_carry``, ``second_carry``
     - ``[W+15:5]``
     - ``[W+10:0]``
   * - ``farrow_interp``
     - ``third_carry``
     - ``[D_WIDTH+15:5]``
     - ``[D_WIDTH+10:0]``
   * - ``rrc_filter``
     - ``product_carry``
     - ``[31:4]``
     - ``[27:0]``
   * - ``rrc_filter``
     - ``acc_carry``
     - ``[34:2]``
     - ``[32:0]``
   * - ``mixer``
     - ``i_cos_carry``, ``q_sin_carry``, ``i_sin_carry``, ``q_cos_carry``
     - ``[31:4]``
     - ``[27:0]``
   * - ``nco``
     - ``live``
     - ``[16:1]``
     - ``[15:0]``
   * - ``resample_ctrl``
     - ``wrap_delay``, ``odd_delay``
     - ``[11:1]``, ``[4:1]``
     - ``[10:0]``, ``[3:0]``

Proof against the frozen RTL
----------------------------

``make check-rtl-freeze`` reads every module whose file differs from the freeze (15b86b6) beside its
frozen version with the open tools, flattens both, and proves them equal point by point, with
registers paired by name and bit position and one step of induction. A time-out or an unproven point
fails it. It passed in about 4 minutes with every point proved: ``resample_ctrl`` 373,
``rrc_filter`` 6,362, ``farrow_interp`` 7,137, ``nco`` 631 and ``mixer`` 2,865.
``make check-rtl-freeze-fails`` runs it on a copy whose filter start reads one bit too far down the
wrap delay line, and the proof of ``resample_ctrl`` fails there (1 of 374 points unproven). A
hand-made shift of one interpolator carry slice also failed (62 of 7,137). The proof steps both
designs on one clock, so a register moved to another clock would pass it. The whole-netlist check
covers that: the netlist synthesized from the new RTL is equal to the frozen RTL by the equivalence
check (10 minutes), and equal to the new RTL (48 s).

Sign-off RTL comparison
-----------------------

``signoff run signoff/bureya_dpd.toml -j 4 --only rtl`` alone, on a layout built from this RTL
with the flow of commit 31befe3, passed 7 of 7 items in 715 s: 71 of 71 outputs and 13,082 of 13,208 register next states
proved, clocks and resets of 13,199 registers and the inputs of every macro pin proved, and no
difference in 64 random runs of 20,000 cycles. 126 of 40,082 compare points, the products in
``u_combiner_sum`` and ``u_lms_update``, rest on those random cycles alone. The pending row of the
RTL comparison is removed.

Two unpacked ranges still start above 0 (``nco.angle [1:17]``, ``resample_ctrl.mu_delay [1:12]``).
The comparison pairs them correctly, so they stay.
