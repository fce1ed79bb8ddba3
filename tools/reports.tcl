# registers whose paths fail, with logic, wire and skew shares
report_failing_paths -format tsv -file reports/$stage.failing.tsv
