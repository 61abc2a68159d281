=============================================
V2: hand-off views of the R21 final layout
=============================================

V2 built the hand-off views from the final layout of run R21 with
``make views`` (3 min 20 s at four jobs) and compared the functional timing
models at SS and FF with the block's own timing on that layout with
``make views-compare``. The committed views were replaced by the new ones
with ``make views-commit``. The LEF abstract and the three pin orders came out
unchanged from V1, since the outline and pins are frozen. Each stand-alone
constraints file read back in plain OpenSTA with 0 warnings or errors
(4,064 to 4,067 commands).

The comparison lists 428 arcs that differ by more than 1% or 5 ps
(``runs/v2_port_timing_func.txt``, generated). Output delays agree within
0.5 ps at both corners. Of the input requirements, 23 differ by more than
5 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Class
     - SS
     - FF
   * - ``scan_in[8]``, ``scan_in[10]`` to ``scan_in[15]``
     - setup requirement
     - -312.2 to -316.5 ps
     - -175.4 to -180.4 ps
   * - ``ahb_hwdata[6]`` to ``ahb_hwdata[9]``
     - hold requirement
     - -5.5 to -6.9 ps
     - -5.5 to -6.1 ps
   * - ``cpl_data[51]``, ``cpl_data[66]``
     - hold requirement
     - -5.1 and -7.4 ps
     - -6.2 ps (``cpl_data[66]``)

A negative difference means that the model asks for less than the layout.
The scan inputs are the seven chains that begin on hclk cells in R21. Their
first flops fall under the crossing bound in func mode, which the model
writer leaves out, so the model's setup requirement is about 315 ps too
optimistic at SS. The chip only times these ports in func mode if it keeps
the block's func constraints on them, and in shift mode the shift models
apply. The hold differences of up to 7.4 ps are on inputs with a long wire
to their first cell, as in V1, and the cause was not traced further. The
shift models and the TT model were not compared.
