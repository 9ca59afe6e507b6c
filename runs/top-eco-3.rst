========================================================
Run top-eco-3: level balance and routed setup of the top
========================================================

The top was rebuilt on the views of the rebudgeted slice (run rebudget-1).
Two stages then needed changes, both at their causes.

Level balance. At the clock tree stage the slices' registers stood 0.12 to
0.20 ns before the top's register mean at ss_100C_1v60. The balancing step
put a ``clkbuf_4`` ahead of each slice pin, which moved the slices by about
0.35 ns, so they ended 0.16 to 0.23 ns late, and the clock report then read
u_slice1 0.32 ns after the top's registers. The step now tries the sizes
``clkbuf_1`` to ``clkbuf_8`` with one size on all four slice pins, keeps the
size that leaves the slices nearest the mean, and takes the buffers out
again if none is nearer. Choosing a size slice by slice was tried first and
spread the slice pins 0.186 ns apart on another placement, over their
0.150 ns limit, so all four now get the same size::

    Level balance 1: slices behind sky130_fd_sc_hd__clkbuf_8, up to 0.121 ns from the mean
    Level balance 2: u_slice2 registers +0.046 ns from the top register mean

Routed setup. The routed repair buffered the long read nets of
``u_hit_buf3`` against their estimated wires, and the repeater round then
halved the longest of them. Setup went from +0.650 ns after routing to
-0.466 ns. The worst path carried up to five buffers in a row, each driving
only the next one over a few um. A scripted step of the ECO stage now takes
such a chained buffer out of the worst path, one at a time, and puts it back
if setup does not improve. It then sizes up the slowest stage of the worst
path, also one at a time and kept only where it gains, until setup reaches
0.10 ns, and routes only the changed nets again. Twelve buffers came out::

    ECO: chained load_slew24768 taken out, setup -0.438 ns
    ECO: chained load_slew28435 taken out, setup 0.108 ns

The figures of the flow's final stage are compared below, setup at
ss_100C_1v60 and hold at ff_n40C_1v95.

.. list-table:: Top before and after the two changes
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slices against the top register mean after the tree, ss
     - +0.16 to +0.23 ns
     - +0.05 to +0.12 ns
   * - Setup after the routed ECO
     - -0.466 ns
     - +0.104 ns
   * - Setup and hold at the final stage
     - -0.229 ns, +0.104 ns
     - +0.102 ns, +0.104 ns
   * - Sign-off setup and hold
     - not run
     - +0.115 ns, +0.119 ns

The stage's own repair declined to size the weak cells itself, because it
weighs the gain against their area. The ECO's rounds of slew repair still
buffer along estimated wires, which is what makes the chains. That was not
changed.
