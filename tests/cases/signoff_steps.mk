# Steps for the case of scripts/signoff_steps.sh: build-a fails, and the
# others print that they ran.
.PHONY: build-a check-a check-b

build-a:
	@echo "build-a ran"; false

check-a:
	@echo "check-a ran"

check-b:
	@echo "check-b ran"
