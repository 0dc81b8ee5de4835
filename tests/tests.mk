# Own checks beside signoff: make -f tests/tests.mk own-tests
.PHONY: own-tests ingress-probe fourstate
own-tests:
	tests/run_all.sh

ingress-probe:
	tests/ingress/run.sh

fourstate:
	tests/fourstate/run.sh
