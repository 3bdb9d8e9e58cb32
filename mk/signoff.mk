# make signoff: every level rebuilt from a clean build to GDS, the sign-off command at each level,
# and the project's own simulations and measurements; it takes hours and stays out of CI
.PHONY: signoff

signoff:
	bash mk/signoff_all.sh
