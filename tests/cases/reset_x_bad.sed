# Known-bad RTL for the four-state reset check: the skid buffer's output valid keeps its old value in reset,
# so desc_out_valid stays unknown after reset.
s/^      out_valid <= 1'b0;$/      out_valid <= out_valid;/
