# Where the worst late paths of each register lose their time, and where routing will crowd.
report_failing_paths -format tsv -max_count 200 -file $::flow_out/reports/3_place_failing.tsv
check_routability -report_file $::flow_out/reports/3_place_congestion.rpt
