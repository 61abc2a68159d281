=============================================
V1: hand-off views of the R20 final layout
=============================================

V1 built the hand-off views from the final layout of run R20 with
``make views`` and compared the functional timing models with the block's own
timing on that layout with ``make views-compare``. Each view is described in
``views/README.rst``. The build took about 7 minutes at two sessions of one
thread each, and two builds from an empty ``build/views`` gave byte-identical
files.

Abstract
--------

The abstract writer gives the supplies only their M9 port shapes, and it
obstructs every layer it finds, the threshold-voltage implant layers and the
supply layers M8 and M9 included. The abstract check fails on the writer's
own output as follows.

::

  supply pin VDD has no shape on M8
  supply pin VSS has no shape on M8
  obstruction on LVTN
  ...
  obstruction on M8
  obstruction on M9

The flow therefore adds the M8 straps of both supplies from the special
wiring (39 straps a net, 0.576 um wide) and keeps the obstructions on M1 to
M7 only. The abstract of V1 passes with 1,345 signal pins, and plain OpenROAD
reads it after the kit's technology LEF as one block of 1,347 terminals and
7 obstructions.

Pin orders and scan listing
---------------------------

The north edge has 791 pins, the south edge 423 and the west edge 131. The
pin-order script failed at first on ports that the interface lists two to a
row (``cpl_valid``, ``cpl_ready``), and it fails when a port is missing from
the interface tables. The 16 scan chains hold 1,304 or 1,305 cells, and
chains 8 and 12 to 15 begin with 2 to 132 hclk cells and a lockup latch. A
stitch order with positions 10 and 11 of chain 0 swapped stops the listing
("the netlist and the stitch order part at position 10").

Constraints
-----------

With both corners loaded, the constraints writer named the SS library on all
533 driving cells, so the file could not be read at FF. That option is taken
out. Each file is then read in plain OpenSTA with the netlist, the SS
libraries and the SPEF alone.

=======  ========  ================  ===============  ========================
Mode     Commands  Warnings, errors  Setup WNS at SS  Hold WNS at SS
=======  ========  ================  ===============  ========================
func     4,065     0                 +39.4 ps         +24.9 ps
shift    4,062     0                 +4,521.0 ps      +7.8 ps
bist     4,065     0                 +39.4 ps         +24.9 ps
=======  ========  ================  ===============  ========================

Shift mode agrees with the flow's own timing of R20. In func and bist mode
OpenSTA reads setup 6.3 ps and 12.7 ps better than the flow's timing (+33.1
and +26.7 ps) on the same SPEF, and sign-off read +33.4 ps with its own
extraction. The flow's timer gives +33.1 ps with the SS corner alone as well.
On the path into the read address of the function-state macro
``u_fetch.u_arbiter.u_state_b.u_macro`` it reaches the pin 8.5 ps later
than OpenSTA, through another branch after the launching flop. The cause was
not traced.

The first version of the check read the file through ``with_output_to_variable``,
which drops Tcl errors. It reported 0 commands and an unconstrained design, and
passed. The check now redirects the output itself, and fails when no command
is read or no path is constrained. A copy of the func file with one added line
``set core_edge [at_mean_arrival clk]`` then failed as it should.

::

  sdc check failed:
  Error: bad_func.sdc, 4089 invalid command name "at_mean_arrival"

Timing models against the layout
--------------------------------

Plain OpenSTA reads the models with no warning.

The comparison times the layout flat with its SPEF and the model in a wrapper
netlist, at SS and FF in func mode, with the port delays of the func
constraints counted from the clock ports. In the first comparison the models
gave every output's latest delay about 5% short of the layout's and its
earliest delay about 5% over it.

==========  ===================  =====================  ====================
Corner      Arc class            First models (ps)      Derated models (ps)
==========  ===================  =====================  ====================
SS          output, latest       -44.8 to -24.1         -0.4 to +0.6
SS          output, earliest     +22.3 to +43.5         -0.5 to +0.1
FF          output, latest       -22.1 to -13.2         -0.1 to +0.3
FF          output, earliest     +12.7 to +21.7         -0.2 to +0.1
==========  ===================  =====================  ====================

With the derates taken off the layout's timing instead, the first models'
outputs agreed within 0.9 ps. The model writer derates the setup and hold
checks but not the delay arcs, so the flow scales the delay tables of every
clock-to-output, through and clock-tree arc by the block's derates (1.05 late,
0.95 early). The derated models give the differences below (model minus
layout, over every timed port).

======  ========================  =====  =================  =========  ======
Corner  Arc class                 Ports  Range (ps)         Mean (ps)  Listed
======  ========================  =====  =================  =========  ======
SS      input setup requirement   524    -324.0 to +1.4     -3.5       98
SS      input hold requirement    519    -5.9 to -0.1       -0.7       19
SS      output delay, latest      775    -0.4 to +0.6       0.0        0
SS      output delay, earliest    775    -0.5 to +0.1       -0.2       0
FF      input setup requirement   524    -183.8 to +2.9     -2.0       70
FF      input hold requirement    519    -5.1 to -0.1       -0.3       15
FF      output delay, latest      775    -0.1 to +0.3       0.0        0
FF      output delay, earliest    775    -0.2 to +0.1       0.0        0
======  ========================  =====  =================  =========  ======

Of the 202 listed arcs, 13 differ by more than 5 ps.

* ``scan_in[8]`` and ``scan_in[12]`` to ``scan_in[15]``, setup, by -322 to
  -324 ps at SS and -182 to -184 ps at FF. These chains begin on hclk cells,
  so the path from the port ends under the crossing bound from clk to hclk.
  That exception names ``-to``, which the model writer leaves out, and the
  models time these paths as ordinary clk to hclk paths, 324 ps too
  optimistic at SS. The scan inputs matter only in shift mode, where both
  clocks are one.
* ``cpl_data[15]`` and ``cpl_data[40]``, hold, by -5.7 and -5.9 ps at SS and
  -5.1 ps at FF for ``cpl_data[40]``. These ports have two of the five
  largest input pin capacitances of the models (11.8 and 13.5 fF, against
  about 0.7 fF for most inputs), which stand for a long wire to the first
  buffer. The model gives
  the wire as a lumped load, which most likely slows the driving cell against
  the layout's RC wire. The model is optimistic there by under 6 ps.

The other 189 arcs differ by 4.9 ps at most and are listed for more than 1%
of a small value. The largest of them are hold requirements of further
``cpl_data`` inputs (up to 4.9 ps, the model optimistic). The generated report
lists every arc.

.. include:: v1_port_timing_func.txt
   :literal:

Rebuilt check
-------------

``signoff run signoff/wqs.toml --only rebuilt`` passed 13 of 13 items. In a
scratch copy with two pins of the west edge swapped and one value of an
output arc in ``wqs_func_ss.lib`` raised from 910.07 to 930.07 ps, it failed
as follows.

::

  FAIL  rebuilt      11 of 13 items passed, 11 s
          fail views/wqs_func_ss.lib: 1 entries differ from build/views/wqs_func_ss.lib: ...
          fail views/wqs_pins_west.txt: differs from build/views/wqs_pins_west.txt

Not checked
-----------

The abstract was not tried in a chip-level router. The shift-mode models and
the TT model were not compared with the layout, and the bist mode has no
model. The constraints were read at SS only. The three SPEF files are one
extraction, since ASAP7 has one set of extraction rules. The SRAM macros have
a typical view only, so their share of every model arc is an estimate.
