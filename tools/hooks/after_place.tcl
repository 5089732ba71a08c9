# laypnr: list each failing register's worst path with its cause (logic, wire or skew)
report_failing_paths -format tsv -max_count 200 -file $::build/3_place_failing.tsv
