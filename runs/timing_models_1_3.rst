Timing models against the flat layout
=====================================

``make views`` of release 1.2 (layout of commit c4bddba) failed its comparison
of the timing models with the flat layout on one figure. The model asked less
setup of ``rel_ready`` than the layout needs, in full and half, at both
corners::

   lnk5_clk  rel_ready      setup      41.0     48.4    -7.4  FAIL     (full, slow)
   lnk5_clk  rel_ready      setup      -1.2      2.8    -4.0  FAIL     (full, fast)

Three more ports differed by up to 11.3 ps with the model asking more, and
the comparison accepted them as an effect of conditional arcs. That cause was
wrong, as the second part of this record shows.

rel_ready, endpoint by endpoint
-------------------------------

The flat session of the comparison (OpenSTA, ``cre.v`` with the slow SPEF and
the full-rate constraints without the driving cell, no uncertainty, no
reconvergence credit) was run again with the paths from ``rel_ready`` listed
by endpoint and by the edge at the port. The figure is the setup before the
edge at ``lnk5_clk``, in ps.

=====================================  ===========  ===========
Endpoint                               Rising port  Falling port
=====================================  ===========  ===========
``u_release.skid_count[1]``            41.1         48.4
``u_release.skid_count[2]``            13.2         26.3
``u_release.skid_write[1]``            below 0      8.3
leaf gate enables of the output        1.0          -2.6
register (``u_out`` slices 0 to 8)
=====================================  ===========  ===========

The model's setup table for ``rel_ready`` starts at 41.02 ps for a rising
input and 38.23 ps for a falling one, both at zero transition. The rising
figure agrees with the flat one, and the falling one lies 10.2 ps under it.
The comparison takes the larger of the two on each side, hence the 7.4 ps.

The leads were tested as follows.

* Endpoint and clock arrival. The layout tool's own timer, on the final
  database with the same files, reports the worst path from ``rel_ready`` to
  ``skid_count[1]`` at 48.3 ps, with 232.46 ps of capture latency against
  OpenSTA's 232.35, so the timer agrees and only the writer differs. A
  ``set_false_path -to`` on ``skid_count[1]`` left the written figure at
  41.02 ps, because the writer leaves out exceptions with ``-to`` (it warns
  so), so endpoints could not be cut that way.
* Reference pin and reconvergence credit. The 11.5 ps of credit belongs to
  the sign-off path, whose input delay counts from a register's clock pin.
  The comparison's flat side takes none, and a model written with the
  credit turned off was identical (41.02 ps).
* Leaf gate enables. The enables of the output register's gates lie 47 ps
  under the worst endpoint, so they cannot set the figure.
* Transition. The rising table agrees and the falling one does not, so the
  writer lost a path that starts with a falling ``rel_ready``.

The falling path passes two full adders of the skid count. In the second one
(``_109869_``, FAx1) it runs from the input to ``CON`` and then from ``CON``
to ``SN``, an arc whose related pin is an output (the library reader warns
on these arcs of FAx1 and HAxp5 with message 1212). With that arc disabled on
all 119 full adders in the flat session, the falling figure becomes the
model's at both corners, while the rising one stays:

==============  =============  ===============================  =====
Corner          Flat, falling  Flat, falling, CON to SN off     Model
==============  =============  ===============================  =====
Slow            48.4           38.3                             38.23
Fast            2.8            -2.6                             -2.59
==============  =============  ===============================  =====

The cause is therefore the layout tool's model writer, which drops timing arcs
whose related pin is an output of the cell, while its timer keeps them.
Release 1.1 had 112 full adders too, and its models agreed on every compared
port.

OpenSTA's own ``write_timing_model``, on the same netlist, SPEF and
constraints (full, slow), wrote no check or delay arc against ``lnk5_clk``
for any engine port, so 34 of the 46 compared figures had no path, and its
fabric figures were 18 to 30 ps under the flat ones for setup and hold. It
cannot serve the views.

Fix
---

The full adder goes into the dont-use lists of synthesis and layout, so that
no path of the block passes an arc from an output pin (HAxp5 was already out
with the platform's ``*xp*`` cells). The netlist maps the adders to other
cells, at a small cost:

======================================  ===========  ===========
Synthesis (same RTL, fcf02ea)           With FAx1    Without
======================================  ===========  ===========
Cells (synthesis's own count)           77,321       77,692
Area with macros, um2                   34,832.8     34,868.9
Estimated miss of the 1,000 ps clock    32 ps        33 ps
======================================  ===========  ===========

The layout figures of the new netlist are in the release record.

The allowances
--------------

With the full adders gone, ``rel_ready`` agreed (43.1 ps against 43.0 in full
at the slow corner), and the comparison still failed, now on figures where
the model asked more: ``req_valid`` hold by 9.4 ps at the slow corner and
``ahb_hresetn`` setup by 4.6 ps at the fast corner, beside the accepted
``req_valid``, ``req_stream[3]`` and ``ahb_hwdata[0]`` setup.

A model and a flat session both read from library copies without any
conditional delay arc gave the same differences (``req_valid`` setup +11.2
ps, hold +8.4 ps), so conditional arcs were not the cause. The layout tool's
timer gave the same stage delays as its model, and they differ from OpenSTA's
on exactly these cells, while the delay calculation of each arc
(``report_dcalc``) is equal in both:

=====================================  ===================  ==============  ========
Stage (full, slow)                     Nets on its inputs   Layout tool     OpenSTA
=====================================  ===================  ==============  ========
``_117084_`` OA332x1, A1 to Y, late    ``_063312_`` on A1,  76.38 ps        65.08 ps
                                       B1 and C1
``_131427_`` AO32x1, A2 to Y, early    ``net9034`` on A2    20.37 ps        29.86 ps
                                       and A3
=====================================  ===================  ==============  ========

Each of these gates has one net on several inputs. The layout tool times such
inputs as switching together, which makes the edge later on the late side
and earlier on the early side. OpenSTA, the flat side of the comparison, takes
one input at a time. The views session now turns that timing off, a setting
that names the tool and so lives in ``tools/``. The models then carry the
flat layout's timing, every allowance of the comparison is dropped, and
every figure of the six sessions lies within 1.1 ps:

===========  =======================================  =========
Session      Largest difference                       Result
===========  =======================================  =========
full, slow   ``ahb_hsel`` hold, -1.1 ps               PASS
full, fast   ``cpl_valid`` hold, -0.5 ps              PASS
half, slow   ``rel_tag[7]`` late, -1.1 ps             PASS
half, fast   ``cpl_valid`` hold, -0.5 ps              PASS
shift, slow  ``ahb_hsel`` hold, -0.9 ps               PASS
shift, fast  ``scan_in[7]`` setup, -0.4 ps            PASS
===========  =======================================  =========

These figures are from the layout of the new netlist before the routing
change of release 1.3, built in a scratch folder. The release record gives
those of the final layout.

The comparison seen to fail
---------------------------

``make views`` now also compares a copy of the full-rate slow model whose
``rel_ready`` setup tables ask 7 ps less (made by
``tests/cases/model_rel_ready_setup_less.awk``), and passes only if that
comparison fails on ``rel_ready`` alone::

   == the comparison on a bad model
   lnk5_clk  rel_ready      setup      36.1     43.0    -6.9  FAIL
   FAIL cre_full_ss: 1 of 46 figures differ from the flat layout by more than 2 ps

What was not run
----------------

The experiments with the arcs disabled and with the conditional arcs taken
out were run in full mode only, at the corners named. The joint switching of
several inputs on one net is a real effect that the models and the flat timing
now both leave out. The layout tool's figures above show its size on these
paths (up to 11.3 ps late and 9.5 ps early at the slow corner).
