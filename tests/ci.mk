# CONTINUOUS INTEGRATION
# Every step runs even after another fails, so one run reports each miss.

# Coverage joined at RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS := ci-function ci-bench ci-flow ci-early

.PHONY: ci $(filter-out ci-flow,$(CI_STEPS))

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/flit_packer.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_function

# The bench's own build, with the grant stage checks that the sign-off bench cannot hold
ci-bench:
	$(MAKE) --no-print-directory bench-runs bench-bad

# The early run reads the database that ci-flow placed.
ci-early:
	test -r $(PLACED_ODB)
	signoff run signoff/flit_packer.toml --early $(PLACED_ODB) --out build/signoff/ci_early
