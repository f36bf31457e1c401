# Late paths by register, with the share of logic, wire and skew in each
report_failing_paths -format tsv -slack_max 0 -file $::build/${::stage}_failing.tsv
