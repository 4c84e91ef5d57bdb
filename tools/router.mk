# PARTITION EXTRACTION
# Without its timing mode the extractor writes the SPEF but leaves the timer
# without wires, so reports and timing views of the session would ignore them.
ROUTER_EXTRACT_ARGS := -for_timing
