# The team's tools and the sign-off command, present before any build

TOOLSET := gatesyn laypnr poppy eqcheck signoff

.PHONY: toolset
toolset:
	@missing=""; \
	for tool in $(TOOLSET); do \
	  command -v $$tool > /dev/null 2>&1 || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing" >&2; exit 1; fi; \
	echo "toolset: $(TOOLSET) found"
