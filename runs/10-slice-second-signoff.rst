Slice: second whole sign-off
============================

Run 10 was the second whole sign-off of the slice, on the routed layout of
run 9 (commit 58f8ef5) with the configuration of commit ad76a84, on six
cores with ``--record``. It took 58 minutes and passed 24 checks, among them
the four that run 4 had failed for reasons other than the record:

::

   PASS  sdc          20 of 20 items passed
   PASS  ir           drop/VDD: 0.84 % (at most 1), 5.88 mV at u_tag_lookup.u_tag_high.u_ram
                      drop/VSS: 0.79043 % (at most 1), 5.53 mV at u_tag_lookup.u_tag_high.u_ram
   PASS  mutants      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
                      95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  slack        setup/func/SS: 0.045155 ns, u_counter_update.g_way[2].u_data.u_ram/rd_out[80]
                      to u_counter_update.g_way[1].u_data.u_ram/wd_in[102]

Four checks failed:

::

   FAIL  clocks       slew/func/TT: 60.745 ps (at most 60), u_fill_install.new_tag[0]$_DFFE_PP_/CLK; 1 of 7175 pins over
   ERROR coverage     run test=reset_core,seed=7 ... north edge not quiet in reset: ... fill_resp_ready 1
   FAIL  gatesim      final/test=reset_core,seed=7: fails from seed1, seed2, seed3, ones: (the same message)
   FAIL  record       nothing fails under the pending row counter_slice:record: remove the row

The clock slew is a fault of the slice. The register sits on a leaf of 48
sinks over 16.8 x 18.1 um, driven by a BUFx12, and the tree had been built
for the library's slew limit alone. The slice's tree is now built for 65 ps
at SS (commit a193bc5), and the rebuilt slice keeps +28.8 ps of setup at SS
and +20.5 ps of hold at FF in the flow's own timing.

The coverage and gate simulation failures are not faults of the slice. The
top's reset change (commit 5f0f484) was written into the working tree about
six minutes after the run started, and the simulator's builds for coverage
and gate simulation read the new ``counter_engine.v`` together with the old
port checker, which still allowed one edge of grace in reset. With the new
register the north edge goes quiet one edge later, so every start failed at
the first mid-traffic reset (411 ns). A build of the same bench with both
new files and random start values passes that run, and the bench check of
this sign-off, built later, passed all 15 runs. The port checker was thus
seen to fail on a design that breaks its rule. Sources are not edited while
a sign-off runs any more.

The record row was stale: ``--record`` writes ``runs/signoff.csv`` and the
row must go. Its figures came from a failing run and are written again by
the next one.
