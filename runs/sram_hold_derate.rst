SRAM hold check derate and the constraints of releases 1.0 to 1.4
=================================================================

The functional, shift and 1 GHz constraints said that the SRAM's setup and
hold checks get 10% more, but held only ``set_timing_derate -late
-cell_check 1.10`` on fakeram7_2048x39. OpenSTA takes a hold check's derate
from the early factor, so the SRAMs' 50 ps hold was checked as it stands, in
the flow, in sign-off and in the hand-off constraints of releases 1.0 to 1.4.
We added ``set_timing_derate -early -cell_check 1.10`` to the three files.

Rebuilding the frozen releases
------------------------------

The flows read the same files, so the first trial rebuilt releases 1.0 and
1.3 with the new line, in a build of their own from the working tree
(``make final`` and ``make SPARES=1 final``). Neither final DEF matched the
SHA-256 of its release notes, because the repairs saw the tighter SRAM checks
from the first hold repair on. The 1.0 hold ECO's log shows it:

.. list-table::
   :header-rows: 1

   * - 1.0 hold ECO
     - routed
     - after round 1
   * - constraints as handed off
     - setup +31.1 ps, hold +7.8 ps
     - setup +31.0 ps, hold +12.2 ps
   * - with the early check derate
     - setup +23.5 ps, hold +4.5 ps
     - setup +23.3 ps, hold +11.2 ps

A release that was handed off must rebuild with the checksums of its notes,
so releases 1.0, 1.1, 1.3 and 1.4 and the grade 1.2 now read the constraints
they were handed off with, kept in ``sdc/frozen/``, whose only change is a
header that says so and a comment that names the setup check alone. The flow
takes each variant's file as SDC_FILE. In a second build from the same tree
the 1.0, 1.2 and 1.3 final DEFs, and the 1.0 and 1.3 final netlists, equalled
their notes again. Releases 1.5 and 1.6 read the corrected files.

The releases that were handed off
---------------------------------

``flow/scripts/sram_hold.tcl`` gives the worst hold into the SRAMs' inputs at
FF on a final database. On the final databases of releases 1.4 and 1.2 and
the flow's own extraction of them (``6_final.spef``), the corrected
constraints take 5.0 ps from it, and both keep a positive margin:

.. list-table::
   :header-rows: 1

   * - Release
     - as handed off
     - with the early check derate
     - endpoint
   * - 1.4
     - +21.1 ps
     - +16.1 ps
     - u_ct0.u_bank0.u_ram/wd_in[12]
   * - 1.2
     - +20.8 ps
     - +15.8 ps
     - u_response.u_bank0.u_ram/we_in

These figures come from the flow's extraction, not from a sign-off run, and
the SRAM's timing rests on its typical view, so they are estimates. ``make
sram-hold`` runs the script on a variant's final layout with sign-off's
parasitics when they are newer than the layout, and must fail with the
SRAM's hold check tripled.
