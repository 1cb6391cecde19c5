/* Louvar-SCH PLL timing view, TT corner */
library (louvar_pll_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);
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
  default_cell_leakage_power : 0;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  lu_table_template (pll_out_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 20, 80, 320");
    index_2 ("1, 5, 10, 20, 40, 80");
  }

  type (bus_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  type (bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (louvar_pll) {
    area : 2000;
    dont_touch : true;
    dont_use : true;
    is_macro_cell : true;
    cell_leakage_power : 0;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }

    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.20;
      max_transition : 320;
    }

    pin (reset) {
      direction : input;
      capacitance : 0.60;
    }

    bus (refdiv) {
      bus_type : bus_4;
      direction : input;
      capacitance : 0.60;
    }

    bus (fbdiv) {
      bus_type : bus_8;
      direction : input;
      capacitance : 0.60;
    }

    bus (bandwidth) {
      bus_type : bus_2;
      direction : input;
      capacitance : 0.60;
    }

    /* The arc from ref_clk exists only to give clk_out its drive. The clock
       is defined on clk_out itself, so the arc is never part of a timed path. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 80;
      max_transition : 120;
      timing () {
        related_pin : "ref_clk";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (pll_out_template) {
          values ( \
            "32.0, 33.7, 35.9, 40.2, 48.8, 65.9", \
            "33.2, 34.9, 37.1, 41.3, 49.9, 67.1", \
            "37.9, 39.6, 41.7, 46.0, 54.6, 71.8", \
            "56.6, 58.3, 60.5, 64.7, 73.3, 90.5" );
        }
        cell_fall (pll_out_template) {
          values ( \
            "32.0, 33.7, 35.9, 40.2, 48.8, 65.9", \
            "33.2, 34.9, 37.1, 41.3, 49.9, 67.1", \
            "37.9, 39.6, 41.7, 46.0, 54.6, 71.8", \
            "56.6, 58.3, 60.5, 64.7, 73.3, 90.5" );
        }
        rise_transition (pll_out_template) {
          values ( \
            "8.4, 10.9, 14.0, 20.3, 32.8, 57.7", \
            "8.4, 10.9, 14.0, 20.3, 32.8, 57.7", \
            "8.4, 10.9, 14.0, 20.3, 32.8, 57.7", \
            "8.4, 10.9, 14.0, 20.3, 32.8, 57.7" );
        }
        fall_transition (pll_out_template) {
          values ( \
            "8.4, 10.9, 14.0, 20.3, 32.8, 57.7", \
            "8.4, 10.9, 14.0, 20.3, 32.8, 57.7", \
            "8.4, 10.9, 14.0, 20.3, 32.8, 57.7", \
            "8.4, 10.9, 14.0, 20.3, 32.8, 57.7" );
        }
      }
    }

    /* Lock is asynchronous and goes to synchronizers only */
    pin (lock) {
      direction : output;
      max_capacitance : 20;
    }
  }
}
