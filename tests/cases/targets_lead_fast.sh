SRAM_LEAD_MIN_PS="slow -5 typical 14 fast 30"
SRAM_LEAD_MAX_PS="slow 200 typical 200 fast 200"
