diff --git a/constraints/jpb.func.sdc b/constraints/jpb.func.sdc
--- a/constraints/jpb.func.sdc
+++ b/constraints/jpb.func.sdc
@@ -87,7 +87,16 @@
 # ---------------------------------------------------------------- crossings
 # The register port crosses between the asynchronous cfg_clk and core_clk by
 # a toggle handshake, and its data is held until the far side has taken it.
-set to_core [get_cells {u_reg_core.u_request_sync.stage1 u_reg_core.ctl_* u_reg_core.snapshot*}]
+# The counters, their per-cycle sums and the five counter clock gates belong
+# here because the counter clear from the cfg_clk flop clear_request reaches
+# their D logic and the gates' enables, and it is held data under the toggle.
+set to_core [get_cells {u_reg_core.u_request_sync.stage1 u_reg_core.ctl_* u_reg_core.snapshot*
+                        u_reg_core.probe_count* u_reg_core.result_count* u_reg_core.steal_count*
+                        u_reg_core.nowork_count* u_reg_core.node_read_count*
+                        u_reg_core.steals_q* u_reg_core.noworks_q* u_reg_core.node_reads_q*
+                        u_reg_core.u_probe_gate.u_icg u_reg_core.u_result_gate.u_icg
+                        u_reg_core.u_steal_gate.u_icg u_reg_core.u_nowork_gate.u_icg
+                        u_reg_core.u_node_read_gate.u_icg}]
 set to_cfg  [get_cells {u_reg_cfg.u_ack_sync.stage1 u_reg_cfg.reg_rdata*}]
 
 # Toggle and held data bounded to one core_clk period, without clock latency.
diff --git a/constraints/jpb.shift.sdc b/constraints/jpb.shift.sdc
--- a/constraints/jpb.shift.sdc
+++ b/constraints/jpb.shift.sdc
@@ -83,7 +83,16 @@
 # ---------------------------------------------------------------- crossings
 # The register port crosses between the asynchronous cfg_clk and core_clk by
 # a toggle handshake, and its data is held until the far side has taken it.
-set to_core [get_cells {u_reg_core.u_request_sync.stage1 u_reg_core.ctl_* u_reg_core.snapshot*}]
+# The counters, their per-cycle sums and the five counter clock gates belong
+# here because the counter clear from the cfg_clk flop clear_request reaches
+# their D logic and the gates' enables, and it is held data under the toggle.
+set to_core [get_cells {u_reg_core.u_request_sync.stage1 u_reg_core.ctl_* u_reg_core.snapshot*
+                        u_reg_core.probe_count* u_reg_core.result_count* u_reg_core.steal_count*
+                        u_reg_core.nowork_count* u_reg_core.node_read_count*
+                        u_reg_core.steals_q* u_reg_core.noworks_q* u_reg_core.node_reads_q*
+                        u_reg_core.u_probe_gate.u_icg u_reg_core.u_result_gate.u_icg
+                        u_reg_core.u_steal_gate.u_icg u_reg_core.u_nowork_gate.u_icg
+                        u_reg_core.u_node_read_gate.u_icg}]
 set to_cfg  [get_cells {u_reg_cfg.u_ack_sync.stage1 u_reg_cfg.reg_rdata*}]
 
 # Toggle and held data bounded to one core_clk period, without clock latency.
