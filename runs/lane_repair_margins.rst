Lane: repair margins, mode-port buffers and register names
==========================================================

Run lane-11 met setup by 0.025 ns at global route and by -0.344 ns on the
flow's own extraction, and the whole sign-off then read -0.980 ns (235 of
8,658 endpoints), slew and capacitance over the kit's limits on 11 to 15
pins, no port buffer on ``bist_en``, and 331 registers not shown equal to
the RTL.

Causes
------

- Sign-off's slow corner takes the kit's RCX capacitance and resistance
  times 1.12 (its note: "IHP_rcx_patterns.rules is nominal only: max and
  min RC are its capacitance times 1.12 and 0.88"); the flow repairs on
  estimates and extracts at the nominal values.
- ``buffer_ports`` and ``repair_design`` pass over nets held by case
  analysis, and the flow's constraints hold ``bist_en`` and ``test_mode``.
  With ``bist_en`` free, placement showed its net at 4.30 ns of slew on the
  macros' ``A_BIST_EN`` pins.
- Synthesis trimmed the constant low bits of small arrays before it mapped
  them to registers, and named the registers after their place in the
  shortened word: ``u_band_writer.config_frame_lines[h]`` holds 11-bit
  entries whose low three bits are zero, and its eight registers were
  named ``[0]`` to ``[7]``. The RTL check pairs registers by name, so RTL
  bit 0 met the register of bit 3::

      fail registers: 331 of 4126 registers' next states differ from the RTL:
      u_band_writer.config_frame_lines[0][0], u_band_writer.config_frame_lines[0][1], ...

  The readers were ruled out first. A Yosys equivalence proof
  (``equiv_simple``, ``equiv_induct``) of the band writer read with the
  flow's ``read_slang`` options against sign-off's was equal (474 of 474
  points). Sign-off reads the RTL with ``read_slang``, since ``read_verilog``
  stops on ten of the lane's files.

Fixes
-----

- Commit 29468e0 (run lane-12): timing repair before routing aims 0.4 ns
  past the period (0.2 ns at global route), ``repair_design`` keeps 20%
  from the slew and capacitance limits, and the mode ports stay free of
  case analysis through ``buffer_ports`` and ``repair_design``.
- Commit 3c1e407 (run lane-13): synthesis maps small arrays to registers
  before ``synth`` (``proc; memory_collect; memory_map``), so each register
  keeps its own index (``config_frame_lines[0][3]`` to ``[0][10]``).
  Cell area after synthesis is within 0.03% of the earlier netlist's.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-11
     - lane-12
     - lane-13
   * - Setup at global route, flow (ns)
     - +0.025
     - +0.189
     - +0.175
   * - Setup on the flow's extraction (ns)
     - -0.344
     - -0.105
     - +0.164
   * - Setup at sign-off, slow corner (ns)
     - -0.980 (235 endpoints)
     - -0.594 (26 endpoints)
     - -0.242 (8 endpoints)
   * - Hold at sign-off, fast corner (ns)
     - +0.004
     - +0.049
     - -0.005 (1 endpoint)
   * - Pins over slew or capacitance limits
     - 11 to 15
     - 4 (SRAM ``A_DIN``, 0.637 ns against 0.595 ns)
     - 4 (3 SRAM ``A_DIN`` slews, worst 0.668 ns; one ``A_DOUT`` load, 65.5 fF against 64 fF)
   * - Registers not shown equal to the RTL
     - 331 of 4,126
     - 331 of 4,126
     - 0 (the check passes)
   * - Power, full-rate workload (mW)
     - 29.44
     - 29.32
     - 29.32

Run lane-12's sign-off on the BIST workload (``--only power -D
workload=test=bist``) gave 22.77 mW, so the full-rate run stays the power
check's workload.

On copies of the lane's files with ``read_verilog``'s parse errors
rewritten, every lane module read the same under ``read_verilog`` and
``read_slang`` except at two lines: a sized cast as an operand of ``+``
inside a concatenation (``sdd_residual_stage.sv`` line 60,
``sdd_address_generator.sv`` line 168), which ``read_verilog`` widens to 32
bits, so that address bits 8 to 5 read as 0. ``read_slang``, which
synthesis and sign-off use, follows the standard, so the RTL was left as it
is.

Not done: an ECO round on the routed lane for the last setup and slew
misses; the flow still extracts at nominal RC.

A second whole run of the same lane-13 build (``--out`` of its own, while
the top's sign-off ran beside it) ended SIGNOFF FAIL on the RTL check::

    fail registers: 265 of 4158 registers' next states differ from the RTL:
    range_wr_data[48], range_wr_data[49], ...
    fail macros: 19 of 908 macro inputs differ from the RTL:
    u_range_sram.u_macro/A_ADDR[0], ...

Its check folder holds a ``read_slang-optimised`` reading beside the
``read_slang-written`` one that the first run used. Every register named
lies behind the two lines above whose readings differ, so the first step
is to rewrite them as plain concatenations (``{cfg_half,
error_index[5:3], tile, error_index[2]}`` and its twin), which a Yosys
proof showed equal to the present RTL under ``read_slang`` for the whole
lane. That is an RTL change after the freeze, for the next session.
