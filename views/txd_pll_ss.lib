/* PLL timing model, slow corner */

library (txd_pll_ss) {
  comment : "Model of the PLL datasheet figures, not characterised";
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD_PLL, 0.7);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;

  lu_table_template (pll_delay_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40, 160");
    index_2 ("1, 5, 20");
  }

  type (pll_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  type (pll_band_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (txd_pll) {
    area : 616;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;

    pg_pin (VDD_PLL) {
      voltage_name : VDD_PLL;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (REF_CLK) {
      direction : input;
      clock : true;
      capacitance : 1.5;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    bus (DIV) {
      bus_type : pll_div_bus;
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "REF_CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("200.0");
        }
        fall_constraint (scalar) {
          values ("200.0");
        }
      }
      timing () {
        related_pin : "REF_CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100.0");
        }
        fall_constraint (scalar) {
          values ("100.0");
        }
      }
    }

    bus (BAND) {
      bus_type : pll_band_bus;
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "REF_CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("200.0");
        }
        fall_constraint (scalar) {
          values ("200.0");
        }
      }
      timing () {
        related_pin : "REF_CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100.0");
        }
        fall_constraint (scalar) {
          values ("100.0");
        }
      }
    }

    pin (BYPASS) {
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    pin (BYPASS_CLK) {
      direction : input;
      capacitance : 1.5;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    pin (CLK_OUT) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "BYPASS_CLK";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (pll_delay_3x3) {
          values ( \
            "62.4, 68.8, 92.8", \
            "67.6, 74.0, 98.0", \
            "85.6, 92.0, 116.0");
        }
        cell_fall (pll_delay_3x3) {
          values ( \
            "62.4, 68.8, 92.8", \
            "67.6, 74.0, 98.0", \
            "85.6, 92.0, 116.0");
        }
        rise_transition (pll_delay_3x3) {
          values ( \
            "10.4, 19.2, 52.2", \
            "12.2, 21.0, 54.0", \
            "18.2, 27.0, 60.0");
        }
        fall_transition (pll_delay_3x3) {
          values ( \
            "10.4, 19.2, 52.2", \
            "12.2, 21.0, 54.0", \
            "18.2, 27.0, 60.0");
        }
      }
      timing () {
        related_pin : "BYPASS";
        timing_sense : non_unate;
        timing_type : combinational;
        cell_rise (pll_delay_3x3) {
          values ( \
            "72.3, 78.8, 102.8", \
            "77.6, 84.0, 108.0", \
            "95.6, 102.0, 126.0");
        }
        cell_fall (pll_delay_3x3) {
          values ( \
            "72.3, 78.8, 102.8", \
            "77.6, 84.0, 108.0", \
            "95.6, 102.0, 126.0");
        }
        rise_transition (pll_delay_3x3) {
          values ( \
            "10.4, 19.2, 52.2", \
            "12.2, 21.0, 54.0", \
            "18.2, 27.0, 60.0");
        }
        fall_transition (pll_delay_3x3) {
          values ( \
            "10.4, 19.2, 52.2", \
            "12.2, 21.0, 54.0", \
            "18.2, 27.0, 60.0");
        }
      }
    }

    /* asynchronous: no arc */
    pin (LOCK) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }
  }
}
