Sizing: ROTATORS = 1 against 2
===============================

Both settings were taken through synthesis and placement with the same RTL
(commit 08b81c4), constraints and flow. Synthesis counts cells per unit from
the flat netlist, in which every cell keeps its unit's name.

.. list-table:: Synthesized cells per unit
   :header-rows: 1

   * - Unit
     - ROTATORS = 1
     - ROTATORS = 2
   * - u_fft_col
     - 11,233
     - 12,218
   * - u_fft_row
     - 11,195
     - 12,174
   * - u_ifft_row
     - 11,257
     - 12,178
   * - u_ifft_col
     - 11,305
     - 12,192
   * - u_twiddle
     - 4,939
     - 4,902
   * - u_twiddle_conj
     - 4,833
     - 4,974
   * - u_response
     - 4,225
     - 4,257
   * - u_ct0, u_ct1, u_ct2, u_ct3
     - 628, 623, 627, 633
     - 622, 623, 621, 624
   * - u_regs
     - 870
     - 857
   * - u_core_regs
     - 707
     - 706
   * - u_frame, u_output
     - 277, 283
     - 280, 282
   * - clock gates, reset synchronizers, top
     - 44
     - 44
   * - total
     - 63,679
     - 67,554

.. list-table:: Placement
   :header-rows: 1

   * - Figure
     - ROTATORS = 1
     - ROTATORS = 2
   * - cell area with scan flops (um2)
     - 11,124
     - 11,706
   * - die (um)
     - 277.40 x 201.96
     - 280.26 x 203.85
   * - placed instances, taps included
     - 70,075
     - 74,191
   * - of which taps
     - 4,440
     - 4,482
   * - WNS / TNS at SS (ps)
     - +11.9 / 0
     - +23.0 / 0
   * - regions' utilization
     - 56.2 to 59.6%
     - 56.3 to 59.4%

ROTATORS = 1 comes nearest the planned 50,000 placed instances, but it is 40%
over it before the clock tree and hold repair (74,760 after the tree). Each
64-point pipeline synthesizes to about 11,250 cells, against 6,500 in the
plan, and the four are 71% of the design. A second rotator adds about 970
cells per pipeline, not 2,500, because it takes the place of the constant W8
multipliers.
