RTL freeze
==========

The RTL is frozen at commit ``c8abc024a50846dbd8b232b80d284fdb3c287d0f`` ("Take late handshakes off the
top's buffer and count paths"). Every file under ``rtl/`` stands as that commit left it, and runs r3,
top_p3 and every later run use it. From here on an RTL change needs a reason from a report, a review or a
failing test, and its commit message names that reason.

At the freeze the bench and the mutant checks gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nhr_top``
     - ``nhr_slice``
   * - Lines covered
     - 98.0%
     - 99.7%
   * - Branches covered
     - 97.0%
     - 99.3%
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20

The top's figures come from ``signoff run signoff/nhr_top.toml --only coverage,mutants`` on the frozen
commit, and the slice's from the full sign-off run of run r3. CI runs coverage and mutants at both levels
on every landing.

Known reasons for a change after the freeze
-------------------------------------------

These were found after the freeze, each by a report, and none has been made yet:

- The reset-value check showed that synthesis merges the core reset tree's registers, so all eight
  slices' ``rst_n`` come from one flop (``Removed top 7 bits (of 8) from FF cell ... slice_rst_n`` in the
  top's synthesis log). The whole core still leaves reset in one cycle, but the tree no longer spreads
  the load across the die. A keep attribute on the tree's wires was tried in a synthesis of the reset
  control alone and did not stop the merge. Each stage needs a cell that synthesis keeps, for example a
  kept wrapper module.
- Run top_p3 left 24 endpoints failing placement, in the port input buffers, whose ready depends on
  the request crossbar's lane ready at the far columns, about 600 um of wire out and back in one cycle.

Changes after the freeze
------------------------

Commits d8c0375, 6880bdb and d749038 change the response crossbar's port stage and ``nhr_port_in``, for
a failing test. Three or four lookups of one uncached head among a port's full-rate hits made later hits
take 13 and 14 cycles, against the limit of 12 (``miss_burst`` run, commit 26da928). Miss responses now
wait in a holder of their own at each port, and ``pipe_req_ready`` drops once for every response that
waits there. Commit d749038 mends the count of those drops, whose size casts widened before they
inverted, which a check of the request cycles in the same run now catches. The slice's RTL is unchanged.
Run top_t11 was built on the RTL of commit 6880bdb, and every later run uses that of commit d749038.
