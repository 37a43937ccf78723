..  ---------------------------------------------------------------------------
..  bus_plan.rst
..  Long buses of the block, stations, layers and repeaters
..  ---------------------------------------------------------------------------

=====================================
Mottramite-EVM bus plan
=====================================

1 Buses
=======

Six buses of ``mottramite_evm`` run across most of the core. The observation
stream enters on the west edge and fans out to the four lanes. The weight and
reference streams enter on the east edge, and the weight data travels west
over the field of weight banks. Each lane reads its banks in its own column
and hands its result east to the back end. The back end writes its words into
the grid macros, and host reads of those macros leave through the crossing to
the AHB-Lite pins on the south edge.

Coordinates are given in micrometres from the lower left corner of the die.
The core begins at 2.16 um on both axes, the south macro row spans y =
2.2 to 44.2 um, the north row y = 100.6 to 142.6 um, and the central channel
lies between them. The columns of the specification, section 10.2, lie at the
positions of the following table.

============  ==============
Column        x (um)
============  ==============
Input region  2.2 to 51.7
Lane 0        51.7 to 101.3
Lane 1        101.3 to 150.9
Lane 2        150.9 to 200.5
Lane 3        200.5 to 250.1
Back end      250.1 to 349.2
============  ==============

2 Measurement
=============

The station, wire and repeater figures of sections 3 to 8 come from the final
database of run 44 (release 1.3, commit ``10e3c68``), which
``scripts/bus_plan.py`` reads with OpenDB. The script writes the tables of
those sections, and they are not edited by hand. It finds each station by a
pattern on instance or port names and follows the nets from the station's
outputs, or from the input pins, through buffers, inverters and logic to the
data inputs of the next station. It stops at every register and macro and does
not follow scan inputs. The routed length of every net is decoded from its
wire, layer by layer, and checked against the length that OpenDB stores for
the net. The script stops with an error when a station matches nothing, when
no routed path joins two stations, when a net has no wire, or when signal wire
lies on M8 or M9, which carry power only. Every figure in the tables is
therefore measured.

The columns of the tables have the meaning given below.

===================  ===========================================================
Column               Meaning
===================  ===========================================================
Station              Registers, macro pins or ports of the station as named in
                     the database, with lane and bit indices folded
Count                Registers, macros or ports of the station on the bus
Placed at            Box around the placed cells or pins of the station
From                 Row of the station that drives this one
Bits                 Source bits of that row that reach this station
Loads per bit        Station inputs reached, divided by the source bits
Length               Largest Manhattan distance from a source pin to a station
                     input that it reaches
Wire per bit         Routed wire that one source bit drives on its way to the
                     station, through repeaters and select logic, mean and
                     largest over the bits
Layers               Share of the routed wire of the row on M1 to M7
Repeaters per bit    Buffers and inverters on the paths of one bit
Hold buffers         Repeaters that hold repair inserted (instances ``hold*``)
Gap                  Manhattan distance between consecutive cells on a path
                     (source pin, repeater, gate, station input)
===================  ===========================================================

A net behind a multiplexer counts for every bit that feeds it, so the wire per
bit of a row with fewer loads than bits (a buffer read or a bank select) is
more than the row's wire divided by its bits. Where a station is loaded
through arithmetic (the equalizer's multiplier and adder, the estimator's
accumulators and the squares of the error unit and of the reference), only the
wire from the source through its repeaters to the first gate is counted,
because the nets beyond it belong to the unit. The length of such a row still
runs to the station's register. The scan flip-flops of the library have an
inverting output only, so most register sources drive one inverter next to the
register, which counts as a repeater.

The latency rows give the figures of ``scripts/latency.py`` in netlist
simulation of the final netlist of run 44, beside the bounds of the
specification, section 6. The other buses have no latency figure.

The observation slice puts one register between the port and the input
register, so the last sample reaches its RB sum in 13 cycles, one inside the
bound. The weight and reference stations each add a cycle on their own
stream, for which the specification gives no bound.

3 Observation stream
====================

The observation stream carries one sample a cycle, 12-bit I and Q in
``obs_tdata[23:0]``, from the west pins through the input register of
``u_obs_in`` and the sample station of ``u_staging`` to the operand registers
of all four lanes. The framing bits ``obs_tuser`` and ``obs_tlast`` go to the
control and are not listed. The following table gives the observation bus in
run 44.

..  table observation

+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| No. | Station                           | Count | Placed at (um)  | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                   |       |                 |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                   |       |                 |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |              |
+=====+===================================+=======+=================+======+======+=======+========+===============+======================+============+=============+==============+
| 1   | obs_tdata[23:0] pins              | 24    | x 0.0 to 0.1    |      |      |       |        |               |                      |            |             |              |
|     |                                   |       | y 45.9 to 79.7  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 2   | u_obs_slice.{out_data,            | 48    | x 8.8 to 12.9   | 1    | 24   | 2     | 35.5   | 38.4 / 63.0   | 0/33/42/23/0/2/0     | 3.83 / 4   | 2.83        | 4.3 / 31.8   |
|     | spare_data_q}                     |       | y 65.6 to 73.4  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 3   | u_obs_in.beat_sample              | 24    | x 52.1 to 61.0  | 2    | 24   | 1     | 51.4   | 49.8 / 56.1   | 0/60/9/30/0/1/0      | 2.88 / 4   | 1.83        | 5.8 / 23.4   |
|     |                                   |       | y 67.5 to 72.9  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 4   | u_staging.station_sample          | 24    | x 56.4 to 93.0  | 3    | 24   | 1     | 35.0   | 15.0 / 83.8   | 0/29/15/57/0/0/0     | 1.04 / 2   | 0.04        | 2.3 / 32.6   |
|     |                                   |       | y 66.2 to 78.8  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 5   | g_lane[*].u_lane.{negate_i_first, | 96    | x 66.4 to 206.2 | 4    | 24   | 4     | 149.4  | 162.7 / 259.9 | 0/7/17/72/1/3/0      | 2.46 / 4   | 0.00        | 15.8 / 134.4 |
|     | negate_q_first, operand_sample_q} |       | y 55.9 to 89.9  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| Latency, last antenna sample at the port to its error term in the RB sum: 13 cycles in netlist simulation of run 44, bound 14                                                     |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+

Synthesis keeps the odd bits of each lane's operand sample as the Booth sign
registers ``negate_i_first`` and ``negate_q_first``, so row 5 names three
registers for the 24 bits of each lane. The register slice of row 2 stands in
the input region beside the pins, and its farthest input lies 35.5 um from its
pin. The input register and the sample station stand in lane 0's column, so
row 3 crosses the input region as a register-to-register path of a whole
cycle. The fan-out of row 5 to the four lanes has the largest repeater gap of
the bus.

4 Weight stream
===============

The weight stream carries 128 bits a beat from the east pins to the loader.
The loader pairs two beats into one 64-bit word for every layer and writes the
idle set of all four layers on the odd beat (specification, section 5), so the
write data of layer L reaches the four banks in lane L's column. The following
table gives the weight stream in run 44.

..  table weight_load

+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| No. | Station                            | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                    |       |                  |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                    |       |                  |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |              |
+=====+====================================+=======+==================+======+======+=======+========+===============+======================+============+=============+==============+
| 1   | wgt_tdata[127:0] pins              | 128   | x 351.2 to 351.4 |      |      |       |        |               |                      |            |             |              |
|     |                                    |       | y 45.3 to 79.8   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 2   | u_wgt_load.beat_data_q             | 128   | x 336.0 to 340.4 | 1    | 128  | 1     | 17.5   | 21.0 / 46.0   | 0/58/19/21/1/2/0     | 6.69 / 7   | 5.39        | 2.7 / 10.9   |
|     |                                    |       | y 45.4 to 80.5   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 3   | u_wgt_load.{even_q, write_data}    | 384   | x 74.7 to 235.3  | 2    | 128  | 2     | 265.1  | 195.2 / 309.7 | 0/6/3/63/0/28/0      | 2.22 / 3   | 0.00        | 31.9 / 118.4 |
|     |                                    |       | y 44.3 to 81.3   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 4   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  | 3    | 256  | 4     | 129.6  | 149.5 / 228.6 | 0/6/37/21/31/0/4     | 6.32 / 9   | 3.32        | 19.8 / 90.8  |
|     | wd_in                              |       | y 2.2 to 142.6   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                                      |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+

The port register of row 2 stands at most 15.2 um west of its pins, and its
farthest input lies 17.5 um from its pin. The pairing registers of row 3 are
spread along the lane columns near the banks, so row 3 is the longest
register-to-register hop of this plan and runs mostly on M4 and M6. Most
repeaters of the write data in row 4 are hold buffers at the bank inputs (3.32
of 6.32 a bit), which the macros' 50 ps input hold at FF calls for
(specification, section 10.5).

5 Reference stream
==================

The reference stream carries one 64-bit beat, the ideal symbols of the four
layers, from the east pins into the eight entries of the reference buffer. At
each hand-off the staging unit takes the head entry into ``record_x_q`` and
then ``handoff_x``, and the equalizer squares each layer's reference for the
error unit. The following table gives the reference bus in run 44.

..  table reference

+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per     | Layers               | Repeaters  | Hold        | Gap mean / |
|     |                                |       |                  |      |      | per   | (um)   | bit, mean /  | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)   |
|     |                                |       |                  |      |      | bit   |        | max (um)     | (%)                  | mean / max | bit, mean   |            |
+=====+================================+=======+==================+======+======+=======+========+==============+======================+============+=============+============+
| 1   | ref_tdata[63:0] pins           | 64    | x 351.2 to 351.4 |      |      |       |        |              |                      |            |             |            |
|     |                                |       | y 80.9 to 98.1   |      |      |       |        |              |                      |            |             |            |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| 2   | u_ref_slice.{out_data,         | 128   | x 337.4 to 349.1 | 1    | 64   | 2     | 18.6   | 41.3 / 63.2  | 0/16/46/26/10/2/0    | 6.00 / 6   | 5.00        | 3.4 / 17.5 |
|     | spare_data_q}                  |       | y 74.5 to 97.7   |      |      |       |        |              |                      |            |             |            |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| 3   | u_ref_fifo.entries             | 512   | x 316.2 to 344.4 | 2    | 64   | 8     | 31.9   | 21.2 / 53.8  | 0/19/27/51/2/2/0     | 1.00 / 1   | 0.00        | 4.3 / 25.5 |
|     |                                |       | y 72.4 to 96.9   |      |      |       |        |              |                      |            |             |            |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| 4   | u_staging.record_x_q           | 64    | x 298.6 to 332.4 | 3    | 512  | 0.12  | 36.0   | 16.3 / 102.1 | 0/29/46/25/1/0/0     | 0.38 / 1   | 0.00        | 1.1 / 33.3 |
|     |                                |       | y 76.1 to 91.3   |      |      |       |        |              |                      |            |             |            |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| 5   | u_staging.handoff_x            | 64    | x 231.2 to 331.2 | 4    | 64   | 1     | 92.5   | 25.7 / 101.5 | 0/10/11/50/0/28/0    | 0.22 / 1   | 0.00        | 7.2 / 88.1 |
|     |                                |       | y 77.8 to 90.2   |      |      |       |        |              |                      |            |             |            |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| 6   | u_equalizer.{later_x_q, x_i,   | 64    | x 219.8 to 330.5 | 5    | 64   | 1     | 99.5   | 32.9 / 117.4 | 0/11/21/49/1/17/0    | 1.38 / 4   | 0.00        | 8.0 / 98.5 |
|     | x_layer_q}                     |       | y 68.3 to 89.1   |      |      |       |        |              |                      |            |             |            |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| 7   | u_equalizer.{ref_square_i,     | 28    | x 222.9 to 268.3 | 6    | 16   | 1.75  | 35.1   | 43.5 / 62.4  | 0/35/48/16/1/0/0     | 2.69 / 5   | 0.00        | 4.4 / 13.4 |
|     | ref_square_q}                  |       | y 61.8 to 71.8   |      |      |       |        |              |                      |            |             |            |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| 8   | u_error.{square_ref_i_q,       | 28    | x 259.0 to 276.0 | 7    | 28   | 1     | 51.9   | 46.3 / 69.9  | 0/12/19/64/0/4/0     | 1.11 / 2   | 0.00        | 9.7 / 45.2 |
|     | square_ref_q_q}                |       | y 59.1 to 64.3   |      |      |       |        |              |                      |            |             |            |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                               |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+------------+

The register slice of row 2 stands at the east edge beside its pins. The
staging unit's record registers stand in the back end next to the buffer, and
its hand-off registers reach west into lane 3's column (x = 231.2 um), so the
reference does not travel to the input region. Row 6 reaches the equalizer,
which stands partly in lane 3's column, and row 7 is loaded through the
squares.

6 Weight bank read
==================

While armed, each lane reads the active set's banks of the next expected
antenna on every cycle. The weight address register drives the address pins of
all 16 banks through the read and write address multiplexer of each set and
bank. The banks return their words to the read-data stations, which synthesis
names after the output ``weight_word``, and each lane selects its operand from
its two stations. The following table gives the read path in run 44, with the
address in rows 1 and 2 and the data in rows 3 to 5.

..  table weight_read

+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| No. | Station                            | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit,  | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                    |       |                  |      |      | per   | (um)   | mean / max     | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                    |       |                  |      |      | bit   |        | (um)           | (%)                  | mean / max | bit, mean   |              |
+=====+====================================+=======+==================+======+======+=======+========+================+======================+============+=============+==============+
| 1   | u_wgt_addr.read_address            | 8     | x 211.8 to 217.8 |      |      |       |        |                |                      |            |             |              |
|     |                                    |       | y 68.3 to 72.9   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 2   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  | 1    | 8    | 16    | 219.6  | 988.8 / 1007.5 | 0/14/12/20/9/45/0    | 12.00 / 12 | 0.00        | 33.2 / 117.4 |
|     | addr_in                            |       | y 2.2 to 142.6   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 3   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  |      |      |       |        |                |                      |            |             |              |
|     | rd_out                             |       | y 2.2 to 142.6   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 4   | u_wgt_store.weight_word            | 512   | x 69.1 to 225.6  | 3    | 1024 | 0.5   | 74.6   | 31.9 / 75.8    | 0/30/46/12/10/0/2    | 0.06 / 1   | 0.00        | 9.8 / 61.7   |
|     |                                    |       | y 20.8 to 117.7  |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 5   | g_lane[*].u_lane.operand_weight_q  | 128   | x 66.6 to 215.9  | 4    | 512  | 0.25  | 85.5   | 36.3 / 112.8   | 0/9/38/3/44/0/5      | 1.00 / 2   | 0.00        | 8.2 / 63.0   |
|     |                                    |       | y 50.5 to 89.6   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| Latency, weight bank address to lane operand: 3 cycles in netlist simulation of run 44, bound 4                                                                                      |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+

The weight address register stands in lane 3's column and not in the input
region of the floorplan, so its farthest loads are lane 0's banks. Its
fan-out to 16 banks carries the most repeaters per bit of this plan, 12 a
bit with a largest gap of 117.4 um. The weight bound is met with one cycle
to spare.

7 Lane results
==============

Each lane hands its 36-bit result ``ys`` to the equalizer with the hand-off of
its subcarrier (specification, section 9.1). The equalizer's products go to
the channel estimator on DMRS symbols and to the error unit on data symbols,
the estimator's sums go to the divider, and the divider's estimate words and
the error unit's sum words are written to the grid macros. The following table
gives these paths in run 44. Rows 1, 7 and 9 are sources.

..  table lane_results

+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /  |
|     |                                |       |                  |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)    |
|     |                                |       |                  |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |             |
+=====+================================+=======+==================+======+======+=======+========+===============+======================+============+=============+=============+
| 1   | g_lane[*].u_lane.ys            | 144   | x 118.4 to 179.1 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 67.2 to 90.7   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 2   | u_equalizer.{later_ys_q,       | 284   | x 163.3 to 234.6 | 1    | 144  | 1.97  | 136.7  | 23.7 / 90.9   | 0/15/26/58/1/0/0     | 1.27 / 3   | 0.00        | 9.1 / 69.9  |
|     | tree_i_q, tree_q_q}            |       | y 71.0 to 104.2  |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 3   | u_equalizer.{corr_i, corr_q}   | 54    | x 217.7 to 241.3 | 2    | 176  | 0.31  | 58.7   | 5.9 / 39.6    | 0/37/36/27/0/0/0     | 0.18 / 2   | 0.00        | 2.2 / 18.7  |
|     |                                |       | y 60.5 to 91.0   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 4   | u_chest.{rb_corr_i, rb_corr_q} | 240   | x 237.1 to 272.8 | 3    | 54   | 4.44  | 65.8   | 51.8 / 124.2  | 0/25/44/29/1/1/0     | 2.56 / 5   | 0.00        | 11.8 / 53.7 |
|     |                                |       | y 64.5 to 98.8   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 5   | u_divider.{held_corr_i_q,      | 240   | x 237.4 to 271.5 | 4    | 240  | 1     | 10.1   | 6.4 / 36.0    | 0/47/39/13/1/0/0     | 1.14 / 2   | 0.14        | 0.9 / 6.8   |
|     | held_corr_q_q}                 |       | y 65.3 to 98.8   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 6   | u_error.{square_carry_q,       | 63    | x 234.8 to 259.4 | 3    | 32   | 1.97  | 56.7   | 148.4 / 207.9 | 0/30/47/22/1/0/0     | 8.19 / 13  | 0.00        | 7.3 / 32.2  |
|     | square_sum_q}                  |       | y 45.6 to 61.3   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 7   | u_divider.estimate_write_data  | 61    | x 268.5 to 280.2 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 100.4 to 132.3 |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 8   | u_grid.u_grid_est_l*.u_ram     | 4     | x 250.1 to 349.2 | 7    | 61   | 4     | 89.7   | 89.6 / 114.8  | 0/16/10/36/1/38/0    | 6.05 / 7   | 4.05        | 11.0 / 51.7 |
|     | wd_in                          |       | y 100.6 to 142.6 |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 9   | u_error.sum_write_data         | 64    | x 261.4 to 280.6 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 37.8 to 53.2   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 10  | u_grid.u_grid_sum_l*.u_ram     | 4     | x 250.1 to 349.2 | 9    | 64   | 4     | 93.5   | 91.8 / 107.8  | 0/10/18/31/3/38/0    | 5.48 / 7   | 3.48        | 13.3 / 52.0 |
|     | wd_in                          |       | y 2.2 to 44.2    |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| Latency: part of the sample to RB sum figure of the observation stream.                                                                                                        |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+

Rows 2 to 4 and 6 are loaded through arithmetic, so their wire columns count
only the wire up to the first gate (section 2). The equalizer registers of
rows 2 and 3 stand in the lane 2 and lane 3 columns, west of the back end. The
write data of the grid macros in rows 8 and 10 carries 4.05 and 3.48 hold
buffers a bit, which the macros' 50 ps input hold at FF calls for, with the
grid macros clocked within 17 ps of the register mean at SS.

8 Grid reads
============

A host read of a grid word is served by ``u_grid`` from one of the eight grid
macros. The word is taken into the core-side register ``grid_data_q`` of
``u_cdc``, moved into the fabric-side register ``grid_word`` when the
acknowledge toggle arrives (specification, section 8), and driven to
``ahb_hrdata`` through the register file's read multiplexer, which selects one
half. ``u_ahb`` holds no register on the read data. The following table gives
the read path in run 44.

..  table grid_read

+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per     | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                |       |                  |      |      | per   | (um)   | bit, mean /  | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                |       |                  |      |      | bit   |        | max (um)     | (%)                  | mean / max | bit, mean   |              |
+=====+================================+=======+==================+======+======+=======+========+==============+======================+============+=============+==============+
| 1   | u_grid.u_grid_est_l*.u_ram,    | 8     | x 250.1 to 349.2 |      |      |       |        |              |                      |            |             |              |
|     | u_grid.u_grid_sum_l*.u_ram     |       | y 2.2 to 142.6   |      |      |       |        |              |                      |            |             |              |
|     | rd_out                         |       |                  |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 2   | u_cdc.grid_data_q              | 64    | x 274.1 to 289.7 | 1    | 512  | 0.12  | 149.3  | 88.3 / 209.0 | 0/9/14/19/22/35/2    | 0.41 / 1   | 0.00        | 18.0 / 102.9 |
|     |                                |       | y 24.8 to 91.0   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 3   | u_cdc.grid_word                | 64    | x 276.0 to 291.5 | 2    | 64   | 1     | 13.2   | 7.4 / 80.1   | 0/29/51/13/7/0/0     | 0.00 / 0   | 0.00        | 0.8 / 12.5   |
|     |                                |       | y 26.2 to 90.2   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 4   | ahb_hrdata[31:0] pins          | 32    | x 275.3 to 305.9 | 3    | 64   | 0.5   | 99.0   | 99.0 / 150.7 | 0/11/43/14/27/4/1    | 3.03 / 4   | 0.00        | 10.7 / 67.5  |
|     |                                |       | y 0.0 to 0.1     |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                                 |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+

Row 3 is the crossing, on which the word is held stable as qualified data.

9 Updating the tables
=====================

``make bus-plan BUS_PLAN_RUN="run N"`` runs ``scripts/latency.py`` on the
final netlist and ``scripts/bus_plan.py`` on the final database of the same
build. It writes the six tables to ``build/bus_plan.rst``, each after the
comment ``.. table NAME`` that stands before the table of the same bus here,
so every table is replaced whole together with the run named in it.
``make bus-plan-bad`` runs the script on the placed database, which has no
routing, and expects it to fail.
