# Per-register diagnosis of the late paths: logic, wire or skew, with the time that the best
# wires would take, as tab-separated lines.
report_failing_paths -format tsv -slack_max 1.5 -max_count 60 -file $::env(REPORT_DIR)/failing_paths.tsv
report_failing_paths -format tsv -bits -slack_max 1.5 -max_count 200 -file $::env(REPORT_DIR)/failing_bits.tsv
