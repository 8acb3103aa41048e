Twiddle 32 of the 125 MHz grade (g125-tw32)
============================================

At placement for 8.0 ns the worst paths of the grade were in the twiddle 32
multiplier of ``u_ifft_b``, from the operand and constant registers into the
byte products (``sum_q`` to ``im_sum_high``, 21 to 26 cells). ``u_ifft_b`` is
placed freely and spreads over about 1.8 by 1.2 mm, so every net of these
deep paths is long. We kept the function and the latency (5 cycles in the
stage, 45 in ``ifft32``) and rebuilt the stage so that each cycle holds a few
cells. The table is read a cycle ahead for the next word and registered as
radix-4 digits of C and S. The sixteen partial products of each part are
reduced in carry-save form over stages 2 and 3, stage 4 adds the pair in blocks
of four bits for either carry in and stage 5 chains the five block carries.
Each operand and each digit is held two or three times, so that no register of
the stage drives more than 8 cells in the netlist. An IFFT grows from
89,393 to 107,578 um2 of cells.

Every run below is ``make g125-place THREADS=4`` or ``make g125-grt THREADS=4``
with the grade's default settings, timed by ``flow/endpoint_slack.tcl`` at
ss_100C_1v60 with scan_en held low (placement with ideal clocks, global route
with propagated clocks and ``ENDPOINT_PARASITICS=global_routing``) and sorted
by ``flow/endpoint_classes.py``. The reference is commit ``eac2234`` (the
grade's RTL at ``9f13c9b`` with the new unit bench). The unit bench
(on the branch) and ``make g125-bench`` passed on every
committed step.

Placement
---------

The worst endpoint inside twiddle 32 of each IFFT. The report holds endpoints
within 1.5 ns of failing, so "above" means that none was listed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ``u_ifft_a`` worst ns
     - ``u_ifft_b`` worst ns
     - ``u_ifft_b`` endpoints under 0
     - registers of one IFFT
   * - ``g125-tw32-place-0``
     - ``eac2234``
     - -0.177
     - -1.228
     - 74
     - 1,853
   * - ``g125-tw32-place-2``
     - ``d6a531b``
     - -0.008
     - -0.410
     - 7
     - 2,313
   * - ``g125-tw32-place-3``
     - ``0e737fe``
     - +0.443
     - -0.009
     - 1
     - not read
   * - ``g125-tw32-place-4``
     - ``25a6060``
     - +1.339
     - +0.379
     - 0
     - 2,551
   * - ``g125-tw32-place-5``
     - ``099ecc4``
     - above +1.5
     - +1.020
     - 0
     - 2,687

``g125-tw32-place-1`` was a first draft, not committed, with four carry-save
levels in stage 2, which gave -1.447 ns in ``u_ifft_b``.

In ``g125-tw32-place-5`` the worst endpoint of each unit is: ``u_unpack``
-0.381, ``u_ifft_a`` -0.374 (butterfly 3 to butterfly 4), ``u_resampler``
-0.103, ``u_fft`` -0.069, ``u_ifft_b`` -0.001 (``u_unpack`` to butterfly 1),
``u_estimator`` +0.019 and ``u_combiner`` +0.084 ns. The worst path out of
twiddle 32 is ``u_ifft_a.u_twiddle32.out_re`` into butterfly 3, +0.215 ns.
In ``g125-tw32-place-0`` the units were ``u_ifft_b`` -1.228, ``u_ifft_a``
-0.723, ``u_fft`` -0.419, ``u_unpack`` -0.373 and ``u_resampler`` -0.071 ns.
The other IFFT paths (butterflies 1 to 5) move by 2 ns and more between
placements of nearly the same netlist, because the IFFTs have no region.

Global route
------------

The carry-save stage does not route. The reference passes global routing at
two placement draws, and every carry-save version that was routed fails it with congestion
(GRT-0116), always worst near (856, 1449) um, where ``u_fft`` meets the west
end of ``u_ifft_b``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - total overflow
     - tracks over 115%
     - gcell edges short
     - wirelength m
   * - ``g125-tw32-grt-0``, draw 1
     - ``eac2234``
     - 19,124
     - 3,441
     - 3
     - 7.58
   * - ``g125-tw32-grt-0``, draw 2
     - ``eac2234``
     - 22,985
     - 5,007
     - 9
     - 7.53
   * - ``g125-tw32-grt-4``
     - ``25a6060``
     - 35,185
     - 8,198
     - 1,227
     - 7.95
   * - ``g125-tw32-grt-5``, draw 1
     - ``099ecc4``
     - 54,286
     - 18,159
     - 8,265
     - 8.26
   * - ``g125-tw32-grt-5``, draw 2
     - ``099ecc4``
     - 59,470
     - 22,187
     - 10,414
     - 8.30
   * - ``g125-tw32-grt-6``
     - trial, not committed
     - 37,611
     - 6,880
     - 628
     - 7.79

On the failed databases the twiddle 32 of ``u_ifft_b`` has -0.766 ns
(``g125-tw32-grt-5``, stage 4, 13 endpoints) and -0.994 ns (draw 2, 8
endpoints), against -0.327 ns (26 endpoints) and -0.922 ns (32 endpoints) for
the reference. ``u_ifft_a``'s twiddle 32 stays above +0.3 ns in all of them.
The other units of ``g125-tw32-grt-5`` are ``u_sample_registers`` -0.779,
``u_fft`` -0.758, ``u_combiner`` -0.312, ``u_unpack`` -0.295, ``u_estimator``
-0.246, ``u_ifft_a`` -0.195 and ``u_segment_buffer`` -0.167 ns. These figures
come from a route that overflows, so they are only a guide.

By half-perimeter at placement the nets of the two twiddle stages grow from
340 to 463 mm and those of ``u_fft`` from 996 to 1,068 mm. The carry-save rows
are 32 bits wide and shifted by two bits a digit, so their nets run across the
whole array, where the byte products stayed local. ``g125-tw32-grt-6`` kept
three carry-save levels in stage 2 and registered the pair after stage 3
(196 fewer registers an IFFT). It overflowed less but still failed, and its
stage 2 lost more than 1.1 ns at placement (-0.131 ns in ``u_ifft_b``).

Open
----

The grade does not route with this twiddle 32. A region for each IFFT, which
would keep the stage together, and a form with fewer partial products (the
three real products of the reference, in carry-save form) were not tried.
Detailed routing, the clock tree's timing and hold were not looked at, and the
unit bench was not added to continuous integration.

Decision
--------

The grade keeps the twiddle 32 of ``9f13c9b``. The restructured stage is
not merged: its 36,000 um2 more for the two IFFTs put the grade's start
utilization, already 61.8% on the base's outline, past what global routing
can carry. Its RTL, unit bench and these runs stay on the branch
``g125-twiddle32`` of the work that made them, which did not land.
