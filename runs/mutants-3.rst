Mutants-3: the lane draw's seven survivors
==========================================

The lane's draw has left the same seven survivors since release-3 (three of 30
over all modules, four of 20 in control logic). runs/mutants-2.rst argued from
the RTL that none of them changes the top's ports. This run tested that
argument by simulation and added a lane bench for the two that change a lane
port.

Lockstep simulation
-------------------

Each mutant was applied by hand to a renamed copy of the RTL and simulated
beside the unchanged design in one Verilator build, from the all-ones start that
the mutants check uses. Every output of ``dpc_top`` and every output port of the
four lanes was compared in every cycle. The stimulus was the ten runs of the
top's bench and a random stress bench over four seeds a mutant (L = 128 to 131,
133, 150 and 333, all initial shifts and gains, 19 core resets of 2 to 7 cycles
at random points, swaths restarted on the old timing and in the drain, and a
stalling ``patch_ready``). The harness and the stress bench were scratch work and
are not in the repository.

No top port differed for any mutant. At the lane ports only mutant 27 differed,
on ``seam_prev_out_data`` while ``seam_prev_out_valid`` is low.

========  ===========================================  ==============================
mutant    change                                       outcome
========  ===========================================  ==============================
23        bit 51 of a constant in ``u_vertical.row_b``  no lane or top port differs
27        ``seam_prev_out_data`` loaded every cycle      lane port differs, valid low
29        ``u_control.weight_line`` never reset          no lane or top port differs
99        ``close_row`` condition inverted              no lane or top port differs
103       ``u_test_buffer.row_capture`` never reset     no lane or top port differs
108       ``rest_upper`` condition inverted             no lane or top port differs
110       ``entry_line`` written with valid low         no port differs in these runs
========  ===========================================  ==============================

Mutant 110 matters only for a shift written at τ = -23, the last cycle that
the shift table takes. The top's estimator sends every shift at least 59
cycles before that, so the top can't show it.

Lane bench
----------

``tb/dpc_lane_tb.sv`` runs the lane alone (lane_id 1, 22 lines at L = 128) and
is listed as an extra bench of the lane's sign-off. It writes the shift for
output line 2 at τ = -23 in one run and at τ = -22 in the other, and expects no
``evt_shift_late`` pulse at line 2's load point in the first and exactly one in
the second, as the specification's window budget gives. In every cycle it also
checks that each seam output's data holds while its valid is low, which the
specification now states (Seams between lanes). Both checks were seen to fail
on hand-applied copies of the two mutants (one late pulse at τ = -23 for 110,
and changed seam data with valid low from cycle 2,599 for 27).

``signoff run signoff/dpc_lane.toml --only mutants`` on the working tree with
the new bench:

.. code-block:: text

   all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (4 others proved equivalent)
   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   note: control: 80.0% by the design's own bench alone, which is what binds at a release

Survivors 23, 29, 99, 103 and 108 remain. They change no port under the inputs
above, and the reasons in runs/mutants-2.rst stand. None of them is proved
equivalent by a tool, so each stays listed as a survivor.
