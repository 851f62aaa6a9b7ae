// =============================================================================
// lane_read_next_pins.svh
// SRAM pin assertions of the read path miter
// =============================================================================

// SRAM pins of both copies: the same writes and BIST operations, and every
// read of the original made by the mutant too, at the same address
macro0_write:   assert ((u_original.u_sram0.memory_enable && u_original.u_sram0.write)
                        == (u_mutant.u_sram0.memory_enable && u_mutant.u_sram0.write));
macro0_read:    assert (!(u_original.u_sram0.memory_enable && u_original.u_sram0.read)
                        || (u_mutant.u_sram0.memory_enable && u_mutant.u_sram0.read));
macro0_address: assert (u_original.u_sram0.address == u_mutant.u_sram0.address);
macro0_data:    assert (u_original.u_sram0.write_data == u_mutant.u_sram0.write_data
                        && u_original.u_sram0.write_mask == u_mutant.u_sram0.write_mask);
macro0_bist:    assert (u_original.u_sram0.bist_enable == u_mutant.u_sram0.bist_enable
                        && u_original.u_sram0.bist_memory_enable == u_mutant.u_sram0.bist_memory_enable
                        && u_original.u_sram0.command_write == u_mutant.u_sram0.command_write
                        && u_original.u_sram0.command_read == u_mutant.u_sram0.command_read
                        && u_original.u_sram0.command_address == u_mutant.u_sram0.command_address
                        && u_original.u_sram0.pattern_even == u_mutant.u_sram0.pattern_even
                        && u_original.u_sram0.pattern_odd == u_mutant.u_sram0.pattern_odd);
macro1_write:   assert ((u_original.u_sram1.memory_enable && u_original.u_sram1.write)
                        == (u_mutant.u_sram1.memory_enable && u_mutant.u_sram1.write));
macro1_read:    assert (!(u_original.u_sram1.memory_enable && u_original.u_sram1.read)
                        || (u_mutant.u_sram1.memory_enable && u_mutant.u_sram1.read));
macro1_address: assert (u_original.u_sram1.address == u_mutant.u_sram1.address);
macro1_data:    assert (u_original.u_sram1.write_data == u_mutant.u_sram1.write_data
                        && u_original.u_sram1.write_mask == u_mutant.u_sram1.write_mask);
macro1_bist:    assert (u_original.u_sram1.bist_enable == u_mutant.u_sram1.bist_enable
                        && u_original.u_sram1.bist_memory_enable == u_mutant.u_sram1.bist_memory_enable
                        && u_original.u_sram1.command_write == u_mutant.u_sram1.command_write
                        && u_original.u_sram1.command_read == u_mutant.u_sram1.command_read
                        && u_original.u_sram1.command_address == u_mutant.u_sram1.command_address
                        && u_original.u_sram1.pattern_even == u_mutant.u_sram1.pattern_even
                        && u_original.u_sram1.pattern_odd == u_mutant.u_sram1.pattern_odd);
