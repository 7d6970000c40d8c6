# Bench runs of release 1.6, the 1 GHz grade; $SRC/ stands for the patched
# copy of the sources. Sign-off takes at most 12 runs, so short tests share
# one, each from its own power-up reset.
+test=workload
+test=overlap256,overlap2048
+test=refusal_gaps
+test=core_reset
+test=cfg_reset
+test=enable_drain
+test=saturation
+test=response
+test=power_up
+test=config_resets
+test=sat_units +cases=$SRC/tests/cases
+test=withdrawn
