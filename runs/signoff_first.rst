First whole sign-off
====================

The first routed layout at ``TAG_WINDOW`` = 512 (before the ECO sized the SRAM branches) went through ``signoff run signoff/crb.toml``, every check in both modes.
It took 25 minutes on the build machine.
Placement, macros, grid, routing, IR drop (2.68% at 3%), power (125.7 mW, 93.5 mW of it in the macros), DRC, LVS, equivalence, crossings, clocks, electrical, parasitics, corners, constrained and exceptions passed.
These failed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 10 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[19], ...
            fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ...
    FAIL  slack        38 of 42 items passed
            fail setup/func/SS: -0.009782 ns (at least 0), scan_in[4] to u_data_buf.u_bank2.g_entry[0].data_q[206]$_DFF_P_/SI; 2 of 32647 endpoints miss
            fail hold/shift/SS: -0.39814 ns (at least 0), ahb_hwdata[4] to u_regs.window_base_q[4]$_DFFE_PP_/D; 2836 of 32646 endpoints miss
            fail hold/shift/TT: -0.30817 ns ...; 2837 of 32646 endpoints miss
            fail hold/shift/FF: -0.25548 ns ...; 2837 of 32646 endpoints miss
    FAIL  sdc          18 of 22 items passed
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: [-0.279, -0.09104] ns against the mean clock arrival at SS
            fail output_delay/func: scan_out[0], ... [0.279, 0.467] ns against the mean clock arrival at SS
            fail input_delay/shift: ahb_haddr[10], ahb_haddr[11], ahb_haddr[2] and 624 more: [-0.4448, 0.5552] ns against the mean clock arrival at SS
            fail output_delay/shift: ahb_hrdata[0], ... and 735 more: [0.4448, 1.445] ns against the mean clock arrival at SS
    ERROR record       runs/signoff.csv has no row for crb

The bench's resets run failed too, and with it coverage, mutants and the gate-level runs; the bench was mended later the same day.

Diagnosis
---------

The slack and ``sdc`` failures have one cause.
The functional constraints give the scan ports, and the shift constraints every port, a delay from the ideal clock edge (``-clock clk_scan``), while the other ports count from the registers' mean arrival (``at_mean_arrival``).
With the tree in place the registers see ``clk_scan`` 445 ps after its edge at SS, so a port input with a minimum delay of 0 misses hold by that much less its own path.
In the flow the same ideal edge made hold repair put up to 16 buffers on a ``scan_in`` port, which then cost the functional mode its setup on that port.

Two trials on copies of the three constraint files went through the whole flow.
In the first, every scan and shift port delay counted from ``at_mean_arrival``, and sign-off ran ``slack``, ``sdc``, ``electrical`` and ``clocks``.
The second also gave the flow's SDC the shift mode's functional port delays (``-add_delay``, from the mean arrival of ``clk_scan``), and sign-off ran ``slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Constraints as committed
     - Trial 1
     - Trial 2
   * - setup, func, SS
     - -9.8 ps (2 endpoints)
     - +58.6 ps
     - +36.4 ps
   * - hold, shift, SS / FF
     - -398 / -255 ps (2,837 endpoints)
     - met / -15.5 ps (10 endpoints)
     - met / met
   * - hold, worst of all modes and corners
     - -398 ps
     - -15.5 ps
     - +7.8 ps
   * - sdc, clocks
     - 4 items of sdc fail
     - pass
     - not run
   * - hold buffers
     - 7.2% of cell area
     - 6.8%
     - 7.3%

In the second trial the ECO brought the SRAM clock pins to -49 to -39 ps at SS and -25 to -13 ps at FF, still within 25 ps of -35.
The ten endpoints left in the first trial are AHB inputs into ``u_regs.window_base_q``, which only the shift constraints time from the ports, so no repair in the flow saw them before the second trial.
The constraint files are not changed by these runs.

The structure failures are ports: ten read-data bits that the registers never drive and thirty address, transfer and write-data bits that nothing reads.
They need either RTL that uses them or ``[[allow]]`` entries with reasons in the sign-off configuration.

Recorded run
------------

``make signoff SIGNOFF_ARGS=--record`` then rebuilt the design from a clean build folder, with the ECO sizing the SRAM branches, and ran every check again in 29 minutes.
The bench had been mended and the sign-off configuration had taken the unused AHB bits, so bench, coverage, mutants, gate-level simulation and structure passed.
The functional setup path from ``scan_in[4]`` now met by 4.3 ps, after the ECO's hold repair resized 608 cells and rerouted them.
It still carries the hold buffers that the ideal clk_scan edge asks for, so its margin stays thin until the constraints change.
What is left is the constraints' reference point::

    FAIL  slack        39 of 43 items passed
            fail hold/shift/SS: -0.39771 ns (at least 0), ahb_hwdata[3] to u_regs.window_base_q[3]$_DFFE_PP_/D; 2836 of 32646 endpoints miss
    OPEN  sdc          18 of 22 items passed
    figures: ... setup_slack_ns=0.004316 hold_slack_ns=-0.39771 ...

Sign-off's figures of that run: setup +4.3 ps (func, SS), hold +7.6 ps (func, FF), static drop 2.69% (limit 3%), power 131.0 mW, clock skew 33 ps, port skew 19 ps, no router or deck markers.
The project checks passed: insertion 315.5 ps and skew 32.2 ps at SS, the SRAM pins at -44.1 ps (SS) and -21.1 ps (FF) on average, hold buffers 7.21% of the cell area, SLVT 1.43% of the cells, idle power 6.5% of the workload's.

The DRC deck samples 141 of the die's 704 windows.
Two more draws (``--only drc --seed 2`` and ``--seed 3``) passed as well, with 87,247 and 90,270 markers in the rules that stock blocks break.

Not checked
-----------

- DRC windows outside the three draws, about half of the die if the draws are independent, were not checked.
- The fault list is empty, so the faults check did not run.
