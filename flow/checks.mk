# Own checks on the final layouts: flat timing, scan flush, four-state reset and the targets that signoff does not measure
