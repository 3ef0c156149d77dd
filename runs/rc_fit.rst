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

6. Third fit: placement estimate by direction
=============================================

6.1 Method
----------

The first two fits set the layer RC of the global-route estimate. This fit
sets the other estimate before routing, ``estimate_parasitics -placement``,
which the placement and clock stages time with. It puts each Steiner
branch's horizontal and vertical run at the signal wire RC of
``set_wire_rc``, which the flow takes as the length-weighted mean of the
layer values without a fit of its own. ``set_wire_rc`` takes a capacitance
and a resistance for each direction, where ``set_layer_rc`` takes one value
per layer.

The other options were set aside for these reasons:

* Global-route layer assignment. The layer values fitted on this database
  lie between 0.163 and 0.179 fF/um. Taken with the global route's layer
  shares or with the detailed router's (M2 24.9% against 19.0%, M4 22.7%
  against 26.1%), they give a mean capacitance per um within 0.2% of each
  other. The global route's total length is within 10% of the routed
  length on 91.2% of the judged nets. With the routed length on each layer
  known exactly, the best layer values reach 78.6% of the nets that were
  not fitted (table below), so no layer assignment can reach 90%.
* Capacitance by direction in ``set_layer_rc``. It has no direction
  option, and on this stack each layer carries one direction, so a value
  per layer already is a value per direction for the global-route
  estimate.
* A layer fit for the most nets within 10%. The second fit already did
  this and failed the WNS rule.

``scripts/fit_rc.tcl`` now also writes each net's horizontal and vertical
Steiner length, from two placement estimates at 1 fF/um in one direction.
``scripts/fit_rc.py --estimate placement`` fits both directions by least
squares on each net's relative error of total capacitance, on the first half
of the nets. It keeps the layer and via values as they are.

6.2 Comparison
--------------

Every figure in this section is read on the route-stage database of the
slice of run ``ninth_pass``, built on commit 85451e4 (``route.odb``, sha256 5456eda062f1), which
the fit also reads. What is compared is the total capacitance of each signal
net (wire and pins, as ``scripts/check_rc.tcl`` compares it) over 20 um of
routed length, 3,311 nets. The fit takes 1,670 of them and the share is
judged on the other 1,641. The estimate is the placement estimate of that
routed database, or where stated the global-route estimate, against OpenRCX
with the kit's ``rcx_patterns.rules``, read back from SPEF. The final
database of the build was not ready and was not judged.

The following table gives the share of the 1,641 unfitted nets within 10%,
on total and on wire capacitance. Rows marked "table" are computed from the
fit's per-net table. The other rows come from a copy of
``scripts/check_rc.tcl``, with the global-route estimate replaced by the
placement estimate where the row says so, and ``fit_rc.py --judge``. The extracted WNS is 14.1 ps in every
row.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Estimate and values
     - Within 10%
     - Wire only
     - Estimated WNS
     - Difference
   * - placement, ``set_wire_rc`` of the flow (0.1685 fF/um)
     - 60.7%
     - 43.9%
     - 83.9 ps
     - +69.8 ps
   * - placement, fitted by direction (candidate)
     - 66.6%
     - 52.8%
     - 72.8 ps
     - +58.7 ps
   * - placement, one fitted value (table)
     - 65.9%
     - n/a
     - n/a
     - n/a
   * - global route, layer RC of the flow
     - 72.0%
     - 57.3%
     - 26.3 ps
     - +12.2 ps
   * - global route, layers refitted on this database (table)
     - 75.2%
     - n/a
     - n/a
     - n/a
   * - routed length per layer, fitted for the most nets within 10%
       (table, bound only)
     - 78.6%
     - n/a
     - n/a
     - n/a

The fitted values are 0.1981 fF/um and 0.02734 kohm/um horizontally and
0.1713 fF/um and 0.02656 kohm/um vertically. The layer fits likewise give M2
and M4 more capacitance per um than M3 and M5.

6.3 Cause
---------

The placement estimate misses more nets than the global-route one. Its
Steiner length falls short of the routed length on most nets (median 0.969),
and on 5% of them the routed length is about 1.9 times the Steiner length or
more. A value per direction scales every net alike, so it cannot follow
these detours, and splitting by direction adds only 0.7 points to one fitted
value. The coupling spread of section 4 adds to this. Extracted capacitance
per routed um again runs from 0.143 to 0.211 fF (5% and 95% points). The
estimated WNS lies 58.7 ps above the extracted one, where 20 ps is allowed,
and its cause was not traced.

Requirement 9 stays missed after three fits. On this database the layer RC
of the flow puts 72.0% of the unfitted nets within 10% (estimated WNS 12.2
ps from the extracted one). A refit of the layers on this database would
reach 75.2%, and the best bound of any layer RC on routed lengths is 78.6%.

6.4 Decision and not run
------------------------

The candidate is not to replace ``flow/layer_rc.tcl``. It changes only the
placement estimate, which the check of requirement 9 does not judge, and it
misses 90% by 23.4 points and the WNS rule as well. To use it, the
``set_wire_rc -signal`` line of ``flow/layer_rc.tcl`` would be replaced by
one with the four values of 6.2 (``-h_resistance``, ``-v_resistance``,
``-h_capacitance``, ``-v_capacitance``), which lifts the placement estimate
from 60.7% to 66.6% and its WNS difference from +69.8 to +58.7 ps. The
fitted horizontal value, 18% over the flow's, would make the placement and
clock stages see more wire load, and the stage margins of requirement 10
would have to be measured again with it.

Not run: the final database of this build, the top, and a build with the
candidate values.
