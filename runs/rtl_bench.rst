First top-level bench runs on the whole RTL
===========================================

The first sign-off run of the bench (`signoff run signoff/amux.toml --only design,bench`, commit
7023845) passed design and eight of the twelve runs in 31 s. Four failed:

::

   fail run/test=workload,seed=1: ... egress_cell_cycles 26.122 is over 26
   fail run/test=pool_reserve,seed=1: ... cell_in_ready fell for 1 cycles in the page burst
   fail run/test=ring,seed=1: ... ATM_HEADER read (5207) reads 12345678, expected 00000000
   fail run/test=timers,seed=1: ... CU timer of 40 ticks of 120 ns sent after 6096 ns

Diagnosis and fixes
-------------------

- Egress rate. A cell that filled stayed in the partial-cell store until the egress FIFO took it
  word by word. The rest of the minicell that filled it continues in the same store words, so the
  packer, the matcher and the packet input all waited behind it. cell_packer now reads a full cell
  into a 16-word output queue at once (4f61f99).
- Ingress rate. The extractor spent two cycles per small minicell on its assembly buffers, so a
  cell of twelve small minicells took about 55 core cycles, right at the limit of 55.7, and
  cell_in_ready fell once. A completed buffer can now leave the cycle after it completes,
  bundle_mux decides the header of the bundle appended last as it enters, and cell_rx writes words
  one cycle earlier. Such a cell now takes about 48 core cycles (4f61f99).
- ATM_HEADER read-back. The register map said write-only, the RTL reads the store. We made the
  register readable, which the map now states, and the bench checks the written value (a426a35).
- CU timer. The packer keeps each connection's start stamp in the store and scans the stamps on
  port 1 in cycles that sending leaves free, so a send can come up to 128 core cycles after the
  tick period that ends its timeout. The interface now states that allowance, and the bench checks
  it (a426a35). The bench's 600 ns path allowance for the packet and cell serialization stays.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after (4f61f99)
   * - workload
     - egress 26.122, FAIL
     - ingress 26.000, egress 26.000, PASS
   * - pool_reserve
     - cell_in_ready low 1 cycle, FAIL
     - PASS
   * - ring
     - FAIL
     - PASS
   * - timers
     - FAIL
     - PASS
   * - the other eight
     - PASS
     - PASS

Coverage and mutants
--------------------

`signoff run ... --only lock,design,bench,coverage,mutants -j 8` at 4f61f99 took 5 min 28 s.
Coverage passed. Mutants caught 24 of 30 over all modules (26 needed); the control-logic draw
passed. The survivors:

::

   survivor 3: rtl/bundle_free_list.sv:62: 'alloc_page == 7'(page)' inverted ... page_free
   survivor 6: rtl/matcher_port_table.sv:65: bit 13 of read_entry inverted
   survivor 11: rtl/cell_rx.sv:111: u_cell_rx.build_active is never reset
   survivor 17: rtl/bundle_argmax.sv:45: u_bundle_mux.u_argmax.g_level[4].value is never reset
   survivor 25: rtl/ring_node.sv:275: u_ring_node.pipe_data is never reset
   survivor 26: rtl/bundle_first_set.sv:36: ... g_node[0].left_any inverted
   survivor 101 (control): rtl/bundle_matcher.sv:402: '!conn_bad' stuck at 1
   survivor 102 (control): rtl/bundle_mux.sv:781: 'closing_bundle == scan1_bundle' inverted

Commit 8e58119 aims at survivors 6 and 25 with better tests: the ring run reads back every
bundle's MATCH_CFG entry with its own value, and drives bytes on the idle ring cycles across a
ring reset while checking that the output stays zero. The second check was seen to fail on a copy
of the ring node without the reset of its pass-through data. The others need a page allocated
twice under pool pressure (3), a power-up state other than zero in the simulator (11, 17), the
spare-descriptor pick with more than half of the descriptors in use (26), a connection byte of 64
or more in a packet whose other checks pass (101), and a timer expiry in the cycle its bundle is
closed (102). They are open.

The same run at 14588a8, with those tests in, caught 25 of 30: survivor 6 is now caught, survivor
25 still survives. The new ring check fails on our own copy of the ring node without the reset,
where the register holds during the reset, but the sign-off command's mutant drops the reset so
that the register keeps shifting, and the ring run still passes with it (run 25 of
build/lead/fn2). We have not found why.

Commit 826b9c1 answers survivor 3: an append waits only when no page is left, so the pool-reserve
run now fails if FREE_PAGES is not zero with the MAC stopped and appends waiting. The check fails
on a copy of the free map with the compare of one page inverted. The run at that commit
(build/lead/fn3) caught 26 of 30 over all modules (86.7%, at least 85% needed) and 18 of 20 in
control logic (90%, at least 70% needed), so the mutants check passes. Survivors 11, 17, 25 and 26
over all modules and 101 and 102 in control logic remain.

CID 0 in a received bundle
--------------------------

The matcher passed an entry whose minicell had CID 0 and a good HEC on to the packer, where it reads
as padding in the cell and the far end loses the rest of the cell. We added the case to the
truncated run before changing the RTL, and it failed:

::

   BENCH ERROR at 71882.9 ns: cell_out: conn 1 padding byte 29 is 31
   BENCH ERROR at 193867.8 ns: truncated: MATCHER HDR_ERRORS reads 2, expected 3

The matcher now counts CID 0 with the HEC errors and drops the rest of the packet (23d3ebd). The
truncated run passes on seeds 1 to 3, the reverse-path unit bench passes at 16, 32 and 48 bundles,
and the sign-off function checks pass (build/lead/fn4: mutants 26 of 30 and 18 of 20, the same
survivors).
