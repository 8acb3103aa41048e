route-7: the locked outline through detailed routing
====================================================

``make final THREADS=8`` at the flow of commit ``c65e035``: attempt C's
macro grid (``fp-c-2``) at the locked outline of 2,700 x 2,068 um, the
cross-power level register kept for the respin, the reset synchronizer at
the middle of the pins it releases, the ECO stage on the sign-off extraction
with the slew repair and shift-mode hold, and the antenna stage. The whole
sign-off of this layout is ``signoff-4``.

Cause and fix
-------------

``int-1``, the first build of attempt C's grid with the current flow, met
setup by only 0.036 ns at sign-off, on reset recovery paths from the
synchronizer by the west pin to IFFT B in the far corner, some 30 buffers
down. The synchronizer and its bypass mux now go to the middle of their
1,293 reset pins after global placement (``flow/reset_sync_place.tcl``,
placed at about (688, 1,273) um). The floorplan stage had also been dropping
the cross-power level register, which nothing in the base reads; it is kept
now (``flow/keep_respin_registers.tcl``). Three din0 nets of
``u_fft.u_delay4`` then failed OpenROAD's antenna check at 3,316 to 3,982
against 400, and a diode did not cure two of them, so the antenna stage now
puts a buffer at a macro pin. Sign-off read the reset bypass mux's select, on
``scan_mode``, at 0.754 ns against 0.75 (``so-check-4``); the ECO's slew
repair now frees ``scan_mode`` from case analysis.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at ss ns
     - hold WNS at ff ns
   * - placement (ideal clocks)
     - -1.408
     - -0.095
   * - after the clock tree
     - +0.313
     - +0.165
   * - global route
     - -1.309
     - +0.100
   * - detailed route, sign-off extraction
     - -0.035 (1 slew pin)
     - +0.077
   * - after the ECO stage (182 cells more) and the antenna stage
     - +0.042 (no slew or load pin)
     - +0.100
   * - sign-off, ``so-check-5`` and ``signoff-4``
     - +0.100
     - +0.060

The flow reads 58 ps less setup than sign-off, on the safe side. Global
routing leaves 7,141 horizontal and 7,193 vertical tracks over capacity
(``make wire-demand``, picture ``route_7_congestion.png``; its region names
are the first cut's), mostly in C3 and R4 beside column E and in R2 of the
gap east of the free slot, and detailed routing ends with no violation.
Shift-mode hold read +0.063 ns before its pass, so nothing was repaired
there. Pictures: ``route_7.png`` and ``route_7_units.png``.

Not checked here: the designed clock structure (the stock tree is built),
and the respin on this layout, whose ECO stops on 7 slew or load misses
(``runs/respin_eco.rst``).
