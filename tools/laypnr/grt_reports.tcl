# Where the worst late paths of each register lose their time, on the global routes.
report_failing_paths -format tsv -max_count 200 -file $::flow_out/reports/5_1_grt_failing.tsv
