Merge-queue depth
=================

The first synthesis counted the block at every accepted depth (run record
first-placement). Every depth came out above the planned 83,000 cells, and
depth 2 came nearest, so ``MERGE_DEPTH`` is 2. The throughput target is stated
at depth 4, so the testbench's workload run was also made on a copy of the RTL
with ``MERGE_DEPTH`` set to 4, with the same stimulus and seed::

  mkdir -p build/depth4 && cp -r rtl build/depth4/rtl
  sed -i 's/MERGE_DEPTH = 2;/MERGE_DEPTH = 4;/' build/depth4/rtl/hib_pkg.sv
  RTL_DIR=$PWD/build/depth4/rtl BENCH_BUILD=$PWD/build/depth4/verilator \
    bash tb/run_bench.sh +test=workload

.. list-table::
   :header-rows: 1

   * - ``MERGE_DEPTH``
     - Hot-spot events per cycle
     - Source
   * - 2
     - 3.87
     - sign-off bench check of the committed design
   * - 4
     - 3.952
     - the workload run above, on commit d2f30bc's RTL and testbench

Both meet the specification's 3.5. The run at depth 4 passed all its checks of
the drained images. The other runs were not repeated at depth 4.
