Leakage of the routed grade (run grade-leakage-1)
=================================================

Sign-off of the grade (run ``grade-signoff-1``) reported 2.3 mW of leakage,
where the specification had estimated 0.16 mW. The static timer split the
leakage of the routed netlist of run ``grade-final-3`` (the grade's layout of
tag v3.0 rebuilt, before the hold ECO) by group, with the kit's typical
Liberty files of the three threshold flavours and the four macros' models,
both clocks at their periods and the timer's default activity::

  read_liberty ... (RVT, LVT and SLVT at TT, and the four macros)
  read_verilog 6_final.v
  link_design exi_top
  create_clock -name core_clk -period 1.0 [get_ports core_clk]
  create_clock -name reg_clk -period 10.0 [get_ports reg_clk]
  report_power

.. list-table::
   :header-rows: 1

   * - Group
     - Leakage
   * - sequential
     - 0.004 mW
   * - combinational
     - 0.046 mW
   * - clock
     - 0.035 mW
   * - macros
     - 2.19 mW
   * - total
     - 2.28 mW

Each macro's Liberty model gives a leakage of 128.9 uW whatever its size,
and the 17 macros make 2.19 mW of it. The standard cells leak 0.09 mW, about
half of the 0.16 mW that the specification estimated for them. The estimate
had left the macros' leakage out of its leakage row, so the specification now
adds it (section on the grade's power and IR drop), and the corrected figure
of 2.35 mW matches sign-off's 2.3 mW. Only leakage was read from this run; its
switching figures rest on default activity and are not used.
