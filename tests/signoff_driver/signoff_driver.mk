# ============================================================================
# signoff_driver.mk : self-test of the sign-off step driver
# ============================================================================

.PHONY: signoff-driver-selftest

# Short steps at one and at two steps at once, an interrupt, and a copy of
# the driver that ignores needs, which must fail the checks of needs
signoff-driver-selftest:
	tests/signoff_driver/selftest.sh build/signoff_driver_selftest
