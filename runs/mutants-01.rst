Mutants 01: the partition's mutant baseline
===========================================

The mutant check of the sign-off command simulates the partition as Yosys
reads and writes it, with each drawn mutant switched in by a vector of enable
bits. At the partition its baseline, with no mutant on, fails. The run
``signoff run signoff/map_lane.toml --only lock,mutants`` with sign-off 1.6d
(Yosys 0.69, Verilator 5.046) at commit 850ae7b ended as follows::

    OPEN  mutants      0 of 1 items passed, 577 s
            error run: with no mutant on, run test=workload of gondel_map_tb does not
            pass on the RTL as Yosys reads it: BENCH FAIL: 25 errors, after: ERROR
            cycle 1636: lane 3: beat of edge 1629 matches no admissible table (latest:
            symbol 39 level 6 code db, seen ff; 1 x 1 candidates)

All twelve runs of the bench fail in that build, not only the workload. Each
stops at the error limit of 25, and all 300 printed errors name symbol 39
(``dac_code[319:312]``) reading ``ff``. The cause is a fault of Verilator's
dataflow optimisation on the written netlist. The RTL holds no construct
that is read differently, so it is unchanged.

Cause
-----

The written partition drives the port byte from one register, and the
mutant point 79 cuts one of its bits::

    assign { dac_code[319], _1512_[6], dac_code[317:312] } = \u_amplitude.u_group[4].dac_q [3'h7];
    assign dac_code[311:304] = \u_amplitude.u_group[4].dac_q [3'h6];
    assign dac_code[318] = _1512_[6] | _1183_[79];

Point 28 cuts ``dac_code[193]`` in the same way. Between the two cuts, bits
200 to 311 are a run of whole bytes from the registers of groups 3 and 4.
Verilator packs this run into one concatenation that does not start on a
32-bit word, and writes the low 24 bits of word 9 as::

    dac_code[9U] = (0xff000000U & dac_code[9U])
                 | ((((dac_q[6U] << 0x18U) | (dac_q[5U] << 0x10U))
                     | ((dac_q[4U] << 8U) | dac_q[3U])) >> 8U);

The 8-bit elements are promoted to a signed ``int``. When bit 7 of
``dac_q[6]`` (symbol 38) is set, the shift by 24 gives a negative value, and
the shift right by 8 fills bits 24 to 31 with ones. The mask keeps the top
byte, which the cut assignments wrote earlier in the same evaluation, so
symbol 39 reads ``ff``. Where the cut bit is written after this line, it
reads ``bf``. In the RTL, the port is assigned without cuts, each word is
written whole, and the fault does not arise.

The simulator's messages give no hint of this. The check builds with
``-Wno-lint -Wno-style -Wno-UNOPTFLAT``, its ``compile.log`` is empty, and
``build.log`` holds only SPECIFYIGN for the two RAM models. A lint of the
written partition with ``-Wall`` reports no UNOPTFLAT or MULTIDRIVEN. Its 20
width warnings are on comparisons and logical negations of narrow select
fields, such as the monitor's lane decode, and none is on a driver of
``dac_code``.

Reduction
---------

The port values of the four ``map_lane`` instances were recorded at every
falling clock edge in a workload run of the RTL with the project's
simulator. They were then applied to the partition alone, and its outputs
were compared with the recording wherever the recording was known. The
reduced cases use random or counting stimulus and compare the top byte with
its register.

=====================================================  ==============  ================================
case                                                    simulator       result
=====================================================  ==============  ================================
top bench, written partition (check's build)            Verilator       12 of 12 runs fail
top bench, written partition, workload                  project's       BENCH PASS, 36,792 beats
partition RTL alone, recorded ports                     Verilator       0 of 10,834 cycles differ
written partition alone, recorded ports                 Verilator       3,992 to 4,126 cycles differ
written partition alone, ``-fno-dfg``                   Verilator       0 of 10,834 cycles differ
group 3 and 4 registers and port assignments            Verilator       318 of 2,000 cycles differ
12-byte case below                                      Verilator       128 of 256 wrong
12-byte case below, ``-fno-dfg`` or ``-O0``             Verilator       0 of 256 wrong
12-byte case below                                      Icarus 13       0 of 256 wrong
12-byte case below                                      project's       0 of 256 wrong
=====================================================  ==============  ================================

In the replay, symbol 39 and the monitor tap (while ``tap_sel`` selects
symbol 39) were the only outputs that differed. Symbol 39 was wrong in
exactly those cycles where symbol 38 had bit 7 set and symbol 39 was not
``ff`` (3,974, 4,105, 4,080 and 3,980 cycles in lanes 0 to 3). The cuts are
needed on both sides. Without the low cut, or without the high one, the
12-byte case passes, and it passes with 11 bytes. It needs no second clock,
no enable, no mutant enable vector and no reader of the port. The port
``dac_code`` is read back by the monitor tap in the RTL, but the reduced
cases fail without any reader::

    module repro (
      input clk,
      input [7:0] e,
      output [95:0] y
    );
      reg [7:0] p [11:0];
      wire [7:0] t, u;

      always @(posedge clk)
        for (int k = 0; k < 12; k++)
          p[k] <= k == 10 ? e ^ 8'h80 : e;

      for (genvar i = 1; i < 11; i++)
        assign y[8*i +: 8] = p[i];

      assign {y[7:1], t[0]} = p[0];
      assign y[0] = t[0];
      assign {y[95], u[6], y[93:88]} = p[11];
      assign y[94] = u[6];
    endmodule

Its testbench sets ``e`` to each of the 256 values, gives a clock edge, and
compares ``y[95:88]`` with ``e``. Built with
``verilator --binary --timing -Wno-fatal repro.v repro_tb.sv``, it reports
``128 of 256 wrong`` with ``top byte bf, byte below 80``. This testbench
failed under Icarus on a copy whose ``y[94]`` was inverted. The replay failed on
the written partition and passed on the RTL.

Open
----

The pending row ``map_lane:mutants`` stays, with a reason that names this
fault. Its options are those of the sign-off command, which the project does
not set. A ``[[mutants.keep]]`` entry or another seed would hide the fault
and was not used. Other Verilator versions were not tried. Two questions
were not traced. The first is why the top's mutant check passes, presumably
because its draw makes no such pair of cuts. The second is the origin of the
later bench messages on other symbols (``1 x 2 candidates``) that appear
once the error limit is lifted. The wrong monitor codes feed the
adaptation, which may explain them.
