Target checks
=============

Sign-off judges each level on its own: the slice with its own clock tree, and the top with the slice
as a timing model. Several targets of the specification fall outside that. They concern the slice's
floorplan, the way the slices stand in the top, the cell mix, the slice's abstract, and the clock and
the paths that run through both levels. We check them with six short scripts of our own. Each prints a
PASS or FAIL line for every item it judges, quoting the target, and NOTE lines for figures that are
kept for the record. It exits non-zero on a miss, and also when an input, a report or a figure is
missing. Each has a twin (``make NAME-fault``) that runs it on a bad input planted by a case in
``tests/cases/`` and passes only when the check fails on the planted item.

``make targets`` runs every check at both levels, and ``make targets-fault`` every twin. The logs and
the timing reports are written to ``build/targets/``. ``SLICE_ROOT`` and ``TOP_ROOT`` name the build
folder of each level where it is not ``BUILD_ROOT``.

Slice utilization
-----------------

``scripts/check_utilization.tcl`` (``make utilization``) reads the slice after global placement, which is
before repair and the clock tree, and divides the area of the standard cells, taps and macros by the core
area, as the design plan's floorplan section derives the outline. The specification's start is 52% and
gives no tolerance, so the check allows two points either way. The routed database gives the same figure
after the clock tree and repair, fill left out, for the record, along with the die and core in um and um2
and the share of the rows that the standard cells fill. The padding of the yield rules is not counted,
because it is free space that the placement keeps. The planted input (``sparse_slice.tcl``) removes every
second standard cell.

Channels and aspect ratio
-------------------------

``scripts/check_outline.tcl`` (``make outline``) finds the eight ``rmu_slice`` instances in the top's
database, sorts them from west to east, and measures the gap between each pair of neighbours. Every
channel must be 12 um or less, and the slices must stand in one row. The specification asks for a die of
about 2:1, long from west to east, and the check allows its width over its height to be 0.1 off 2. The
slice outline's ratio is printed for the record. The check reads the routed database, and ``OUTLINE_DB``
points it at the placed one while no routing exists. The planted input (``wide_channel.tcl``) moves the
fifth slice 6 um east, which opens a 14 um channel.

SLVT share
----------

``scripts/check_vt.tcl`` (``make vt-share``) counts a level's standard cells by the threshold flavour in
their names. The SLVT cells must be 35% of the standard cells or fewer at each level. Fill and tap cells
and macros are left out of the count, and the output says how many. At the top, the slices are macros,
so each level is judged on its own cells. The planted input (``slvt_slice.tcl``) swaps every second LVT
cell of the placed slice for its SLVT twin.

Partition pins and abstract
---------------------------

``scripts/check_pins.tcl`` (``make pins``) compares the routed slice with the pin order written in
``flow/rmu_slice_pins.tcl``. Every signal port must be written exactly once and exist, each pin must be
one shape on M3 or M5, each group must lie on its edge and within its stretch of it, with the bits west
to east in the written order, and ``clk`` must be within 1 um of the middle of the north edge. It then
reads the hand-off LEF abstract and requires its size to equal the die, its pins to equal the database's
by name, direction, layer and rectangle (supply pins included), and its obstruction layers to equal the
routing and implant layers that hold any shape in the database. Cut layers are left out, since the
abstract blocks the metal around every cut. The check does not compare the timing views. The planted
input (``bad_abstract.tcl``) trades the places of ``req_valid`` and ``req_kind[0]`` in the database and
drops the M4 obstruction from a copy of the LEF.

Clock insertion and skew across the levels
------------------------------------------

``scripts/check_clock_tree.tcl`` (``make LEVEL=rmu clock-tree``) builds the flat design with
``scripts/flat_design.tcl``: the top's hand-off netlist with the slice's netlist linked under each of
the eight instances, the top's SPEF, and the slice's SPEF once for each instance under its own path.
Every net with a load must have parasitics. With the functional constraints and propagated clocks, it
takes the rising-edge arrival of ``clk`` at every edge-triggered register, the top's and those inside
each slice behind the slice's own tree. Insertion delay is the latest arrival and must be 595 ps or
less. Skew is the spread of the late arrivals over all registers and must be 100 ps or less. Both are
judged at the slow and the fast corner, each in a session of its own, and the mode's 5% late derate is
in every arrival. The spread from the earliest early to the latest late arrival is printed for the
record, as are the figures of each level. The SRAMs' clock pins are listed apart and not judged, and
clock gates, lockup latches and the ``cfg_clk`` registers are not counted. ``make LEVEL=rmu_slice
clock-tree`` times the slice alone. The planted input (``heavy_clock_net.py``) gives the slice's leaf
clock net with the most registers a hundred times its extracted capacitance.

Flat timing
-----------

``scripts/check_flat_timing.tcl`` (``make LEVEL=rmu flat-timing``) times the same flat design in each
mode (``constraints/rmu_func.sdc`` and ``constraints/rmu_shift.sdc``) at the slow and the fast corner,
four sessions in all. The mode SDCs set the 5% OCV derates, early and late, on cells and nets, and 10% on
the SRAMs, which have a typical view only, as sign-off reads them. Setup and hold must have no negative
slack. The port budgets of the top's SDC count from the mean clock arrival over every register of the
flat design, the slices' included, where sign-off at the top takes the top's own registers, so the port
paths differ from sign-off's by the shift of that mean. Each session prints WNS, TNS and the count of
failing endpoints for both, and the worst path that ends in the top and in each slice, so that paths
inside the slices are seen. The 20 worst paths of each side are written to
``build/targets/flat_timing_LEVEL/``. The check covers setup and hold alone, not recovery, removal, clock
gating, slew or capacitance, which sign-off judges at each level. The planted input (``late_setup.sdc``)
adds 300 ps of setup uncertainty to the slice's functional constraints.

First results
-------------

These figures come from the routed slice of run P8 and the placed top of run P7. P8 was routed before the
slice's atomic ports were added, so it matches the pin order of its own commit (f7c13a6), not today's.
The top's clock tree, routing and hand-off did not exist yet, so its clock and flat-timing checks, and
its outline and SLVT checks on the routed database, fail on missing inputs.

======================  ==================================================  ======================
Check                   Figure                                              Verdict
======================  ==================================================  ======================
Slice utilization       48.9% at the start (P8 global placement),           FAIL
                        51.9% routed
Channels                8.028 um each (P7 placed)                           PASS
Die aspect ratio        788.4 x 394.2 um, 2.000 to 1 (P7 placed)            PASS
SLVT share, slice       23.3% (P8 routed)                                   PASS
SLVT share, top         42.9% (P7 placed)                                   FAIL
Pins and abstract       2,404 pins in order, LEF equal (P8, f7c13a6 order)  PASS
Clock, slice alone      298.2 ps insertion, 30.4 ps skew (slow, P8)         PASS
Flat timing, slice      setup +2.5 ps, hold +7.3 ps (P8, worst corner)      PASS
======================  ==================================================  ======================
