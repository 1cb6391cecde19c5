# Reference model

check:
	python3 louvar_model.py --check

report:
	python3 louvar_model.py --report

.PHONY: check report
