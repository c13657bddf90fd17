.. ============================================================================
.. early_constraints.rst : early sign-off runs on the constraints
.. ============================================================================

=================================================
Runs E1 to E4: early sign-off of the constraints
=================================================

The early run of the sign-off command reads the committed constraints in both
modes on a placed or floorplanned database, with ideal clocks, and judges the
SDC, the exceptions, the constrained endpoints and the tap rule.

E1 ran on the first placed database with port budgets set in both modes. It
failed the sdc check, because the locked limits state the pixel, track and
egress budgets for the functional mode only, so no port entry gave a budget
for the delays that the scan shift mode set. It also failed the exceptions
check on two ``set_false_path -hold`` lines of an earlier version of the
common constraints file (``constraints/stripe_splitter.sdc``), which matched
no path. Those lines were rewritten before this record, and the report that
named them was not kept.

E2 ran on the floorplan database with the port budgets applied in the
functional mode only. The sdc check then passed, and the constrained check
failed instead::

    FAIL  constrained  17 of 19 items passed, 132 s
            fail input_delay/scan_shift: 180 inputs have no set_input_delay: pix_data[0], ...
            fail output_delay/scan_shift: 76 outputs have no set_output_delay: egr_data[0], ...

The specification states the port budgets without a mode, so they hold in
scan shift as well. The constraints set them in both modes again, and the
sign-off configuration states the same budgets for ``scan_shift`` beside the
locked functional ones. A limit is only added there, never loosened. E3, on
the floorplan database, and E4, on the placed database of run P1, then
passed every early check::

    PASS  exceptions   3 of 3 items passed, 113 s
    PASS  constrained  19 of 19 items passed, 113 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, in_rst_n
    PASS  sdc          23 of 23 items passed, 114 s
    figures: timed_endpoints=23296 exceptions=8 excepted_endpoints=472 max_delays_ns=1

The reset pins are asynchronous and enter through synchronizers, so only
the ``set_max_delay`` bound applies to them, as the note says.

=================== =========== ============ ============ ============
Check               E1          E2           E3           E4
=================== =========== ============ ============ ============
Database            placed      floorplan    floorplan    placed (P1)
sdc                 fail        pass         pass         pass
constrained         pass        fail         pass         pass
exceptions          fail        pass         pass         pass
Taps                pass        pass         pass         pass
=================== =========== ============ ============ ============
