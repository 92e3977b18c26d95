Niamey-SIC design review
========================

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding
below was shown with a failing case. A second reading of the plan added the cases N1 to N5. The table gives the
fix now in the specification and the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument and described in *Niamey-SIC verification*.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back CPIs: a channel's coefficients for CPI n+1 return at about cycle 10,220 and the build
       rewrites the single-port table while the same channel still subtracts CPI n, so its last symbols use the
       wrong leakage.
     - serious
     - The regenerator latches its coefficients and builds only after its own subtraction of the previous CPI
       has ended.
     - ``workload`` checks every residual of four back-to-back CPIs; an assertion in the partition fails if the
       table is written during a subtraction.
   * - R2
     - ``sns_iso_en`` rises 200 cycles after the last CPI closes; an immediate clamp and ack lose the residuals
       of two CPIs.
     - serious
     - Inputs close at once, closed CPIs drain to their last residual, then clamps, reset and ack.
     - ``power`` raises the request mid-traffic, checks every residual before the ack, measures the ack latency
       and powers down and up.
   * - R3
     - A channel whose source stops holds the join forever; a lost cell makes ``tlast`` fall on 4,094 and every
       later cell pairs with the wrong symbol.
     - serious
     - A stall time-out, framing by ``tlast``, leaving at once with a sticky bit, rejoining at a reference
       boundary after discarding through a ``tlast``.
     - ``stall`` stalls a channel past the limit, ``framing`` moves and drops ``tlast`` on channels and
       disables and enables one mid-CPI, and ``reference`` does the same on the reference.
   * - R4
     - A source at one cell a cycle closes CPI n+1 at cycle 4,096 and overwrites CPI n's power codes and lags
       before they are used.
     - serious
     - The join issues at most one symbol every two cycles; writes are held behind the regenerator; statistics
       wait for the previous build; each hold is counted.
     - ``fast`` offers one cell a cycle and checks the accepted rate and every residual.
   * - R5
     - A half-rate master one core cycle off the divider's phase has 64 ps where 1,005 were planned.
     - serious
     - ``axil_phase`` leaves from the divider's enable register, with the core outputs' budget.
     - A check of ``axil_phase`` after every reset in every run, with the most resets in ``reset``; its output
       budget in the ``func`` constraints.
   * - R6
     - During scan shift the clamp enable follows shifted data and zeroes partition chain bits; the reset
       synchroniser has asynchronous flops with no scan twin.
     - serious
     - ``scan_en`` forces the clamp enable low; synchronisers and the sequencer stay out of the chains.
     - The scan flush through every chain of both placed netlists, and the isolation simulation with
       ``scan_en`` low (*Niamey-SIC checks beside sign-off*).
   * - R7
     - A 126 x 252 um outline at 53% leaves 4,891 um2 for about 5,600 to 7,000 um2 of cells.
     - serious
     - The outline is derived from the measured cell area of the placed netlist.
     - The utilisation check on the placed partition, and the derivation in *Niamey-SIC floorplan and
       clocking*.
   * - R8
     - Power averaged over the whole workload is about half of each rail's peak.
     - serious
     - Each rail has its own peak window, printed by the workload, and each level's power and drop use it.
     - Sign-off power and drop at both levels over the printed windows (run 007 for the partition).
   * - R9
     - The solver's store, pipelines and the clamps may take the top to 24,000 to 30,000 cells.
     - minor
     - None to the function; the first synthesis counts each unit.
     - The cell counts by unit in runs 001 to 003; the top stays above its planned count.
   * - N1
     - A channel that times out near the end of CPI n rejoins at CPI n+2's boundary holding CPI n+1's cell 0, and
       its later residuals are wrong with no status.
     - serious
     - Each stream numbers its CPIs by ``tlast``; a channel joins only at the boundary whose number matches its
       own, discarding whole CPIs when behind.
     - ``stall`` times a channel out late in a CPI and checks its later residuals, and ``reset`` starts a
       channel late after reset.
   * - N2
     - A channel that leaves during CPI n+1 is skipped in CPI n's solves, or one that rejoins early delays CPI n.
     - serious
     - The members of each CPI are latched at its close and govern all its processing.
     - ``stall`` disables a channel after it closed a CPI and checks that CPI's residuals, and checks that two
       returning channels do not delay the others.
   * - N3
     - A power-down that is acknowledged and then withdrawn with ``sns_pgood`` high leaves the partitions in reset.
     - serious
     - Recovery starts from levels: ``sns_pgood`` high and ``sns_iso_en`` low.
     - ``power`` withdraws a request after the ack without dropping ``sns_pgood``.
   * - N4
     - Constant-power symbols or an all-overranged channel fail the pivot, and the plan did not say what then.
     - serious
     - A failed solve returns 16 zero coefficients and sets the channel's bit; the other channels continue.
     - ``pivot`` runs the constant-power and all-excluded cases.
   * - N5
     - Port budgets counted from the ``clk`` pin cannot be met with 560 ps of insertion delay.
     - serious
     - Budgets count from the mean clock arrival, and the interface states the latency the neighbours' clocks
       must have.
     - The ``func`` constraints (``at_mean_arrival``) and sign-off's port-skew check.
