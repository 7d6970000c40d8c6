Sizing: ROTATORS = 1 against 2
===============================

Both settings were taken through synthesis and placement with the same RTL,
constraints and flow. Synthesis counts cells per unit from the flat netlist,
in which every cell keeps its unit's name.

.. list-table:: Synthesized cells per unit
   :header-rows: 1

   * - Unit
     - ROTATORS = 1
     - ROTATORS = 2
   * - u_fft_col
     - 11,635
     - 12,984
   * - u_fft_row
     - 11,522
     - 12,880
   * - u_ifft_row
     - 11,616
     - 12,945
   * - u_ifft_col
     - 11,702
     - 12,952
   * - u_twiddle
     - 5,645
     - 5,528
   * - u_twiddle_conj
     - 5,581
     - 5,546
   * - u_response
     - 4,581
     - 4,544
   * - u_ct0 to u_ct3 (each)
     - 613 to 619
     - 617 to 624
   * - u_regs
     - 867
     - 879
   * - u_core_regs
     - 708
     - 702
   * - u_frame, u_output
     - 282, 291
     - 281, 283
   * - clock gates, reset synchronizers, top
     - 57
     - 57
   * - total
     - 66,934
     - 72,048

.. list-table:: Placement
   :header-rows: 1

   * - Figure
     - ROTATORS = 1
     - ROTATORS = 2
   * - cell area with scan flops (um2)
     - 11,667
     - 12,457
   * - die (um)
     - 280.31 x 203.58
     - 283.93 x 206.28
   * - placed instances (with taps)
     - 73,455
     - 79,416
   * - of which taps
     - 4,476
     - 4,536
   * - WNS / TNS at SS (ps)
     - -11.8 / -13.1
     - -22.9 / -22.9

ROTATORS = 1 comes nearest the planned 50,000 placed instances, but it is 47%
over it, before the clock tree and hold repair. Each 64-point pipeline
synthesizes to about 11,600 cells, against 6,500 in the plan, and they are two
thirds of the design. A second rotator adds about 1,300 cells per pipeline,
not 2,500, because it replaces the constant W8 multipliers.
