`verilator_config

// With tracing on, Verilator 5.046 stops on this bench with an internal error (V3Localize, at the
// forked clock loop) unless the bench's clock is kept public.
public_flat_rw -module "pi0_veto_tb" -var "clk"
