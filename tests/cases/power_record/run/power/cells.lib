library (power_record_case) {
  capacitive_load_unit (1,ff);
  leakage_power_unit : "1pW";
  time_unit : "1ps";
  voltage_unit : "1V";
  power_lut_template (passive_power_template_3x1) {
    variable_1 : input_transition_time;
    index_1 ("10, 20, 40");
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      clock : true;
      direction : input;
      internal_power () {
        when : "(D * !QN)";
        rise_power (passive_power_template_3x1) {
          values ("0.3, 0.4, 0.6");
        }
        fall_power (passive_power_template_3x1) {
          values ("0.5, 0.6, 0.8");
        }
      }
      internal_power () {
        when : "!(D * !QN)";
        rise_power (scalar) {
          values ("0");
        }
        fall_power (passive_power_template_3x1) {
          index_1 ("10, 40");
          values ("0.3, 0.5");
        }
      }
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge;
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (ENA) {
      direction : input;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
    }
  }
  cell (fakeram7_128x64) {
    pin (clk) {
      clock : true;
      direction : input;
    }
    pin (ce_in) {
      direction : input;
    }
    pin (we_in) {
      direction : input;
    }
  }
}
