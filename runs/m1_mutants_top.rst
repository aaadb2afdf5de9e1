Mutants at the top
==================

The first run of the mutants with every testbench run passing (commit 12ed55b, ``signoff run signoff/hsb_top.toml
--only lock,design,bench,mutants``, 4 cores, 14 minutes) caught 28 of the 30 mutants drawn over all modules (bar
26) and 16 of the 20 drawn in control logic (bar 14). One more mutant was proved to change no output and was
replaced.

An earlier attempt on commit 2e5a13f stopped before any mutant: with no mutant on, the workload failed on the
RTL as the mutation flow reads it, with every header line holding only its first entry. The write-back placed its
entries with a variable-offset part-select, which that flow's model turned into a select with a negative base that
its simulator read as zeros. The entries are now placed by a loop of constant part-selects (commit 12ed55b).

The survivors, each still owed a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - a case that would likely catch it (not yet tried)
   * - 5
     - ``u_page_manager.prep_check[1]`` stuck at 1 (``hsb_page_manager.sv``)
     - a PREPARE for lane 1 whose descriptor is checked against the held messages
   * - 19
     - ``free_slot[7]`` stuck at 0 in the held-message queue (``hsb_feedback.sv``)
     - eight messages held at once, so that the last slot is used
   * - 101
     - ``!request_sent_q`` stuck at 1 in the write-back's page-manager request (``hsb_writeback.sv``)
     - a second request while the first is still unanswered
   * - 104
     - a slot station's reset inverted in the datapath clock enable (``hsb_lane_control.sv``)
     - a root clock gate that must stay shut through reset
   * - 106
     - bit 2 of the record pointer stuck at 1 (``hsb_lane_control.sv``)
     - more than four block records in flight on one lane
   * - 107
     - ``load_head`` stuck at 1 in the packer's entry chunk (``hsb_packer.sv``)
     - a header entry that spans the packer's load boundary with a stall

The partitions' own draws (``make mutants-hsb_lane``, ``mutants-hsb_page_manager``) run in continuous
integration from the commit that follows this record.
