# ----------------------------------------------------------------------
# b1_tile_functions.py
# Tile functions that the overflow flag change reads
# ----------------------------------------------------------------------

# The j-side stage of the engine at a pair interval of 4 (FIELD_SUM in
# ids_tile_engine), whose valid bit is add_jside
JSIDE_STAGE = 25


def targets(cut):
    found = {
        "core_reset": cut.register("rst_n_q"),
        "jside_stage": cut.register(f"u_engine.stage_shift[{JSIDE_STAGE}]"),
    }

    # Each component's sum overflows upwards (two non-negative words give
    # a negative total) or downwards, as the 33-bit total of
    # ids_tile_jacc differs in its two top bits
    for component in range(3):
        bank = f"g_bank[{component}].u_bank.u_macro"
        low = cut.register(f"u_jacc.select_low[{component}]")
        high = cut.register(f"u_jacc.select_high[{component}]")
        forward = cut.register(f"u_jacc.select_written[{component}]")
        carry = 0
        for bit in range(32):
            old = (low & cut.pin(bank, "rdata_out", bit)) \
                | (high & cut.pin(bank, "rdata_out", 32 + bit)) \
                | (forward & cut.register(f"u_jacc.written[{32 * component + bit}]"))
            value = cut.register(f"u_jacc.pending_value[{32 * component + bit}]")
            if bit == 31:
                found[f"overflow_up{component}"] = ~old & ~value & carry
                found[f"overflow_down{component}"] = old & value & ~carry
            carry = (old & value) | (carry & (old ^ value))
    return found
