# Bench runs of release 1.4, in place of release 1.3's; $SRC/ stands for the
# patched copy of the sources. Sign-off takes at most 12 runs, so the two
# overlap runs share one, each test from its own power-up reset.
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
+test=overrun
