======================
r06: surviving mutants
======================

The first mutant run of the sign-off command on the testbench (twelve
runs) caught 27 of 30 mutants and 20 of 20 in control logic, above the
bars, and left three survivors::

  survivor 3: rtl/tka_regs.sv:190: u_regs.config_current stuck at 1
  survivor 6: rtl/tka_clock_gate.sv:10: clock inverted at pin CLK of u_regs.u_cg_response.u_icg
  survivor 14: rtl/tka_reset_sync.sv:15: u_main_reset.stage1 is never reset

Survivor 3 lets a CTRL or SHIFT write complete on the acknowledge of the
resend already in flight after rst_n, before the main domain holds the new
word. The bench's SHIFT sweep had hit that window, but it compared only
the first 44 index reads of round 2, the best survivors, which are the
same under either SHIFT. It now runs every head until all its index reads
are issued, checks that the two SHIFT values it uses do change round 1,
and adds a sweep that writes ENABLE to 0 while a resend of 1 is in flight,
after which a descriptor must be refused.

Survivor 6 moves the APB response register to the falling edge of pclk.
Every run now checks that PRDATA, PREADY and PSLVERR change only just
after rising edges.

Survivor 14 releases the main domain one clock edge early. The interface
now states the release timing seen in simulation (axi_rready first high at
the fourth rising edge of clk after rst_n rises, apb_pready at the fifth
of pclk after presetn), and every run checks each release.

==========================  ======  =====
mutants caught              before  after
==========================  ======  =====
all (30 drawn)              27      30
control logic (20 drawn)    20      20
==========================  ======  =====

The draw was the same both times, since the RTL did not change. The bench
takes about 5 s on the RTL (reset_main grew from 0.35 s to 1.06 s).
