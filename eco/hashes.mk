# Release 1.1's files held to their committed hashes.
RELEASE_HASHES ?= eco/release_1_1.sha256

.PHONY: release-1-1-check release-1-1-check-test

# RELEASE 1.1
# The check reads the build folder and builds nothing, so a missing file fails it.
release-1-1-check:
	python3 flow/release_hashes.py check --build $(BUILD) --hashes $(RELEASE_HASHES)

# The check's own test: copies of the build folder with one fault each.
release-1-1-check-test:
	@mkdir -p $(BUILD)/eco/check_hashes
	python3 tests/eco/bad_hashes.py --build $(BUILD) --hashes $(RELEASE_HASHES) --work $(BUILD)/eco/check_hashes
