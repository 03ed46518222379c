.. ============================================================================
.. 05_flat_timing.rst : flat timing finds the mbist_mode path
.. ============================================================================

===========================================
Run 05: Flat Timing and the mbist_mode Path
===========================================

The first routed top passed its own timing in sign-off (+96.1 ps at SS),
and the lane passed its own. The project's flat timing, with each lane's
netlist and parasitics under its instance, then missed setup at SS in the
``func`` and ``mbist`` modes:

.. code-block:: text

   mode        corner  setup WNS   setup TNS  hold WNS   hold TNS
   func        SS         -171.9    -11088.0      ...
   mbist       SS         -171.4         ...      ...

The top's ``mbist_mode`` register reached lane 3 through 16 buffers and an
inverter about 800 ps after its clock, against the lane's input budget of
420 ps, and went on unregistered into the select of every SRAM address and
data pin (192 endpoints). Case analysis on the port does not pass a register,
so the path is timed, and neither level's own run sees the whole of it.

The lane now registers ``mbist_mode`` before the SRAM select, since the
signal changes only in reset. At the same time the routed top read 52.6% over
the L against 52%, so the side of the L was raised from 313.74 um to
315.90 um, and the staging banks were moved onto the M4 track grid of their
pins. The figures before and after are given in the following table.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
Flat setup WNS, func SS         -171.9 ps           +101.2 ps
Flat setup TNS, func SS         -11,088 ps          0
Flat hold WNS, FF               +7.4 ps             +8.3 ps
Lane setup slack (sign-off)     +190.3 ps           +202.6 ps
Lane static drop (sign-off)     0.345%              0.454%
Top utilization over the L      52.6%               see run 06
==============================  ==================  ==================
