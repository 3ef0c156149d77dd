.. ------------------------------------------------------------------
.. rc_fit.rst: layer RC refit of the slice against requirement 9
.. ------------------------------------------------------------------

==========================================
Run record: layer RC refit
==========================================

1. Result
=========

Requirement 9 asks that the estimate before routing put 90% of the signal
nets over 20 um within 10% of their extracted capacitance. On the slice of
run ``sixth_pass`` the layer RC of that run puts 70.8% there. The refit
raises this to 73.9%, and no layer RC that OpenROAD can express reaches 90%
on this slice. The rule stays missed.

The estimate that ``scripts/check_rc.tcl`` judges is OpenROAD's
``estimate_parasitics -global_routing``. It gives each net one capacitance
per layer times the length that its global route puts on that layer. Wire
RC set by ``set_wire_rc`` does not enter it, vias carry no capacitance, and
M1 carries no estimated length on the slice. The capacitance of M2 to M5 is
therefore the only free setting.

2. Fit
======

``scripts/fit_rc.tcl`` now sets up its session as the check does and
writes, for each net, the extracted and pin capacitance and the length
that the global route puts on each layer. ``scripts/fit_rc.py`` fits each
layer's capacitance and resistance by least squares against those lengths,
on total capacitance with the pins. The earlier fit used routed lengths,
which put 17.7% of the length on M2 where the estimate puts 23.5% (pin
stubs are drawn on M2).

The fit takes the slice's route-stage database and one half of its nets
(1,472 of 2,924, chosen by the CRC-32 of the net name). The check judges
all 2,940 nets of the final database, and the other half on its own
(1,455 nets, ``fit_rc.py --judge``), which the fit never saw.

3. Figures
==========

Each row below comes from ``make check-rc`` on the final slice database of
run ``sixth_pass`` (extracted WNS 30.8 ps in every row). "Wire only" gives
the share within 10% and the 5%, 50% and 95% points of estimated over
extracted wire capacitance.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 22 15 15

   * - Layer RC
     - Within 10%
     - Held out
     - Wire only
     - Estimated WNS
     - Difference
   * - ``sixth_pass`` (routed lengths)
     - 70.8%
     - 71.8%
     - 51.6% (0.783, 1.043, 1.317)
     - 24.0 ps
     - -6.8 ps
   * - refit, least squares, one half (committed)
     - 73.9%
     - 75.7%
     - 56.6% (0.793, 0.986, 1.247)
     - 24.5 ps
     - -6.3 ps
   * - refit, least squares, all nets
     - 74.2%
     - n/a
     - 56.7% (0.797, 0.991, 1.257)
     - 22.8 ps
     - -8.0 ps
   * - refit, most nets within 10%, one half
     - 76.1%
     - 78.1%
     - 57.9% (0.845, 1.021, 1.305)
     - 10.1 ps
     - -20.7 ps
   * - search on the judged nets (bound only)
     - 76.6%
     - 78.8%
     - 57.8% (0.841, 1.017, 1.301)
     - 10.7 ps
     - -20.0 ps

The last row is no candidate: its M2 to M5 values (0.1756, 0.1652, 0.1761
and 0.1983 fF/um) were searched on the judged nets themselves, and it only
bounds what a layer RC can reach. Fits that seek the most nets within 10%
raise M5 to about 0.20 fF/um, overestimate M5 nets by 10 to 12%, and fail
the WNS rule of 20 ps.

4. Cause
========

Most of the spread is coupling. Over the judged nets, extracted capacitance
per routed um runs from 0.143 to 0.209 fF (5% and 95% points), and coupling
is 38% to 76% of each net's wire capacitance. Nets that lie over 90% on M3
alone span 0.142 to 0.209 fF/um, and the best single M3 value puts 70.9% of
them within 10%. Coupling is highest beside the bank columns and along the
pin wall at the inner edge, and a value per layer cannot follow position.

With each net's routed length per layer known exactly, the best layer
values would still reach 78.5%; vias, pin counts and a constant per net
added to them reach 79.3%, and ``set_layer_rc`` cannot express those. With
the committed fit, 90% of the nets lie within 15.6% and 94.8% within 20%.
Nets with two or three pins pass at 61.7% and nets with eleven or more at
96.4%, because pin capacitance widens their tolerance.

On 91 judged nets the global route misses a pin (EST-0026, mostly scan
enables), so their estimate lacks a stub. 80% of them still pass.

5. Not run
==========

Neither level has been built with the refit, which also changes the
signal estimate of ``set_wire_rc`` (0.0286 kohm/um and 0.1685 fF/um, from
0.0260 and 0.1777). Every stage is rebuilt with it, and the stage margins
of requirement 10 must be measured again. The top, which routes M2 to M7,
has no ``check_rc`` run.
