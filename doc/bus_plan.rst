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
database of run 61 (commit ``093b30e``), which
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
simulation of the final netlist of run 61, beside the bounds of the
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
run 61.

..  table observation

+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| No. | Station                           | Count | Placed at (um)  | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                   |       |                 |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                   |       |                 |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |              |
+=====+===================================+=======+=================+======+======+=======+========+===============+======================+============+=============+==============+
| 1   | obs_tdata[23:0] pins              | 24    | x 0.0 to 0.1    |      |      |       |        |               |                      |            |             |              |
|     |                                   |       | y 45.9 to 79.7  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 2   | u_obs_slice.{out_data,            | 48    | x 8.8 to 12.9   | 1    | 24   | 2     | 30.1   | 33.5 / 47.8   | 0/33/35/26/1/4/0     | 3.04 / 4   | 2.04        | 4.4 / 25.1   |
|     | spare_data_q}                     |       | y 61.3 to 69.1  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 3   | u_obs_in.beat_sample              | 24    | x 49.0 to 60.0  | 2    | 24   | 1     | 48.4   | 48.9 / 53.6   | 0/64/9/24/0/2/0      | 3.04 / 4   | 2.04        | 5.5 / 20.5   |
|     |                                   |       | y 63.7 to 67.8  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 4   | u_staging.station_sample          | 24    | x 58.8 to 93.5  | 3    | 24   | 1     | 42.5   | 21.3 / 57.2   | 0/21/9/61/0/8/0      | 1.00 / 1   | 0.00        | 4.3 / 32.5   |
|     |                                   |       | y 62.6 to 69.4  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 5   | g_lane[*].u_lane.{negate_i_first, | 96    | x 71.8 to 201.1 | 4    | 24   | 4     | 145.1  | 144.2 / 189.8 | 0/6/18/71/3/2/0      | 2.25 / 4   | 0.00        | 15.2 / 119.3 |
|     | negate_q_first, operand_sample_q} |       | y 51.0 to 86.7  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| Latency, last antenna sample at the port to its error term in the RB sum: 13 cycles in netlist simulation of run 61, bound 14                                                     |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+

Synthesis keeps the odd bits of each lane's operand sample as the Booth sign
registers ``negate_i_first`` and ``negate_q_first``, so row 5 names three
registers for the 24 bits of each lane. The register slice of row 2 stands in
the input region beside the pins. The input register stands where the input
region meets lane 0's column (x = 49.0 to 60.0 um), so row 3 crosses most of
the input region as a register-to-register path of a whole cycle. The fan-out
of row 5 to the four lanes has the largest repeater gap of the bus.

4 Weight stream
===============

The weight stream carries 128 bits a beat from the east pins to the loader.
The loader pairs two beats into one 64-bit word for every layer and writes the
idle set of all four layers on the odd beat (specification, section 5), so the
write data of layer L reaches the four banks in lane L's column. The following
table gives the weight stream in run 61.

..  table weight_load

+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| No. | Station                            | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                    |       |                  |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                    |       |                  |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |              |
+=====+====================================+=======+==================+======+======+=======+========+===============+======================+============+=============+==============+
| 1   | wgt_tdata[127:0] pins              | 128   | x 351.2 to 351.4 |      |      |       |        |               |                      |            |             |              |
|     |                                    |       | y 45.3 to 79.8   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 2   | u_wgt_load.beat_data_q             | 128   | x 336.0 to 340.4 | 1    | 128  | 1     | 21.3   | 19.1 / 37.3   | 0/60/15/22/1/2/0     | 5.62 / 6   | 4.34        | 2.8 / 11.8   |
|     |                                    |       | y 45.4 to 81.0   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 3   | u_wgt_load.{even_q, write_data}    | 384   | x 74.5 to 237.4  | 2    | 128  | 2     | 264.4  | 195.6 / 308.1 | 0/7/2/66/0/25/0      | 2.30 / 3   | 0.00        | 31.4 / 119.5 |
|     |                                    |       | y 43.7 to 81.3   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 4   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  | 3    | 256  | 4     | 106.1  | 147.4 / 193.8 | 0/6/37/21/32/0/4     | 6.04 / 9   | 3.00        | 20.3 / 92.5  |
|     | wd_in                              |       | y 2.2 to 142.6   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                                      |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+

The port register of row 2 stands at most 15.4 um west of its pins. The
pairing registers of row 3 are spread along the lane columns near the banks,
so row 3 is the longest register-to-register hop of this plan and runs mostly
on M4 and M6. Half of the repeaters of the write data in row 4 are hold
buffers at the bank inputs (3.00 of 6.04 a bit), which the macros' 50 ps
input hold at FF calls for (specification, section 10.5).

5 Reference stream
==================

The reference stream carries one 64-bit beat, the ideal symbols of the four
layers, from the east pins into the eight entries of the reference buffer. At
each hand-off the staging unit takes the head entry into ``record_x_q`` and
then ``handoff_x``, and the equalizer squares each layer's reference for the
error unit. The following table gives the reference bus in run 61.

..  table reference

+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per     | Layers               | Repeaters  | Hold        | Gap mean /  |
|     |                                |       |                  |      |      | per   | (um)   | bit, mean /  | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)    |
|     |                                |       |                  |      |      | bit   |        | max (um)     | (%)                  | mean / max | bit, mean   |             |
+=====+================================+=======+==================+======+======+=======+========+==============+======================+============+=============+=============+
| 1   | ref_tdata[63:0] pins           | 64    | x 351.2 to 351.4 |      |      |       |        |              |                      |            |             |             |
|     |                                |       | y 80.9 to 98.1   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 2   | u_ref_slice.{out_data,         | 128   | x 339.8 to 349.1 | 1    | 64   | 2     | 23.2   | 29.1 / 44.2  | 0/27/49/18/4/2/0     | 4.94 / 5   | 3.94        | 2.7 / 17.4  |
|     | spare_data_q}                  |       | y 72.1 to 98.0   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 3   | u_ref_fifo.entries             | 512   | x 309.7 to 342.8 | 2    | 64   | 8     | 40.8   | 22.5 / 72.6  | 0/21/27/47/0/5/0     | 1.44 / 2   | 0.44        | 4.0 / 36.1  |
|     |                                |       | y 70.5 to 96.7   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 4   | u_staging.record_x_q           | 64    | x 288.6 to 335.0 | 3    | 512  | 0.12  | 37.6   | 14.0 / 71.6  | 0/30/48/22/0/0/0     | 0.38 / 1   | 0.00        | 1.0 / 34.5  |
|     |                                |       | y 73.7 to 90.7   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 5   | u_staging.handoff_x            | 64    | x 233.7 to 334.7 | 4    | 64   | 1     | 87.3   | 21.4 / 155.0 | 0/12/20/41/0/26/0    | 0.14 / 1   | 0.00        | 5.5 / 83.6  |
|     |                                |       | y 76.1 to 89.6   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 6   | u_equalizer.{later_x_q, x_i,   | 64    | x 220.4 to 333.9 | 5    | 64   | 1     | 104.2  | 38.1 / 131.6 | 0/12/19/41/0/28/0    | 2.19 / 5   | 0.64        | 7.5 / 100.9 |
|     | x_layer_q}                     |       | y 70.7 to 88.6   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 7   | u_equalizer.{ref_square_i,     | 28    | x 227.9 to 263.9 | 6    | 16   | 1.75  | 50.6   | 45.5 / 63.6  | 0/36/51/12/0/0/0     | 3.94 / 8   | 0.00        | 4.1 / 22.2  |
|     | ref_square_q}                  |       | y 65.6 to 72.9   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 8   | u_error.{square_ref_i_q,       | 28    | x 263.7 to 278.6 | 7    | 28   | 1     | 49.7   | 41.2 / 71.8  | 0/14/22/64/0/0/0     | 1.07 / 2   | 0.00        | 9.6 / 46.0  |
|     | square_ref_q_q}                |       | y 60.5 to 65.9   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                                |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+

The register slice of row 2 stands at the east edge beside its pins. The
staging unit's record registers stand in the back end next to the buffer, and
its hand-off registers stand from x = 233.7 um east, in lane 3's column and the
back end, so the reference does not travel to the input region. Row 6 reaches the equalizer,
which stands partly in lane 3's column, and row 7 is loaded through the
squares.

6 Weight bank read
==================

While armed, each lane reads the active set's banks of the next expected
antenna on every cycle. The weight address register drives the address pins of
all 16 banks through the read and write address multiplexer of each set and
bank. The banks return their words to the read-data stations, which synthesis
names after the output ``weight_word``, and each lane selects its operand from
its two stations. The following table gives the read path in run 61, with the
address in rows 1 and 2 and the data in rows 3 to 5.

..  table weight_read

+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| No. | Station                            | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit,  | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                    |       |                  |      |      | per   | (um)   | mean / max     | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                    |       |                  |      |      | bit   |        | (um)           | (%)                  | mean / max | bit, mean   |              |
+=====+====================================+=======+==================+======+======+=======+========+================+======================+============+=============+==============+
| 1   | u_wgt_addr.read_address            | 8     | x 209.0 to 212.5 |      |      |       |        |                |                      |            |             |              |
|     |                                    |       | y 61.6 to 64.3   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 2   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  | 1    | 8    | 16    | 222.2  | 970.0 / 1001.2 | 0/14/13/24/9/39/0    | 14.00 / 16 | 1.50        | 31.0 / 122.1 |
|     | addr_in                            |       | y 2.2 to 142.6   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 3   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  |      |      |       |        |                |                      |            |             |              |
|     | rd_out                             |       | y 2.2 to 142.6   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 4   | u_wgt_store.weight_word            | 512   | x 68.7 to 225.1  | 3    | 1024 | 0.5   | 89.4   | 33.0 / 89.3    | 0/28/44/12/15/0/0    | 0.06 / 1   | 0.00        | 10.1 / 75.2  |
|     |                                    |       | y 18.6 to 117.2  |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 5   | g_lane[*].u_lane.operand_weight_q  | 128   | x 67.0 to 211.9  | 4    | 512  | 0.25  | 87.5   | 36.4 / 124.1   | 0/9/40/5/43/1/3      | 1.01 / 2   | 0.00        | 7.9 / 68.2   |
|     |                                    |       | y 48.1 to 90.7   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| Latency, weight bank address to lane operand: 3 cycles in netlist simulation of run 61, bound 4                                                                                      |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+

The weight address register stands in lane 3's column and not in the input
region of the floorplan, so its farthest loads are lane 0's banks. Its
fan-out to 16 banks carries the most repeaters per bit of this plan, 14.0 a
bit with a largest gap of 122.1 um. The weight bound is met with one cycle
to spare.

7 Lane results
==============

Each lane hands its 36-bit result ``ys`` to the equalizer with the hand-off of
its subcarrier (specification, section 9.1). The equalizer's products go to
the channel estimator on DMRS symbols and to the error unit on data symbols,
the estimator's sums go to the divider, and the divider's estimate words and
the error unit's sum words are written to the grid macros. The following table
gives these paths in run 61. Rows 1, 7 and 9 are sources.

..  table lane_results

+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /  |
|     |                                |       |                  |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)    |
|     |                                |       |                  |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |             |
+=====+================================+=======+==================+======+======+=======+========+===============+======================+============+=============+=============+
| 1   | g_lane[*].u_lane.ys            | 144   | x 120.5 to 179.7 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 69.4 to 91.3   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 2   | u_equalizer.{later_ys_q,       | 284   | x 165.8 to 228.7 | 1    | 144  | 1.97  | 130.8  | 23.7 / 72.0   | 0/13/23/62/2/0/0     | 2.42 / 3   | 1.15        | 6.0 / 67.4  |
|     | tree_i_q, tree_q_q}            |       | y 69.4 to 101.0  |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 3   | u_equalizer.{corr_i, corr_q}   | 54    | x 217.3 to 241.4 | 2    | 176  | 0.31  | 57.4   | 5.8 / 48.0    | 0/35/33/32/0/0/0     | 0.16 / 2   | 0.00        | 3.2 / 28.3  |
|     |                                |       | y 59.1 to 94.8   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 4   | u_chest.{rb_corr_i, rb_corr_q} | 240   | x 230.9 to 269.9 | 3    | 54   | 4.44  | 67.9   | 47.4 / 132.5  | 0/26/48/26/1/0/0     | 2.48 / 5   | 0.00        | 13.2 / 58.7 |
|     |                                |       | y 66.2 to 99.4   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 5   | u_divider.{held_corr_i_q,      | 240   | x 235.8 to 271.8 | 4    | 240  | 1     | 21.7   | 6.8 / 31.0    | 0/46/41/13/0/0/0     | 1.00 / 1   | 0.00        | 0.9 / 17.3  |
|     | held_corr_q_q}                 |       | y 67.8 to 99.1   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 6   | u_error.{square_carry_q,       | 63    | x 245.2 to 262.3 | 3    | 32   | 1.97  | 60.2   | 152.2 / 215.1 | 0/30/51/18/1/0/0     | 9.56 / 13  | 0.00        | 6.1 / 31.5  |
|     | square_sum_q}                  |       | y 45.6 to 61.8   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 7   | u_divider.estimate_write_data  | 61    | x 268.5 to 280.3 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 108.5 to 132.3 |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 8   | u_grid.u_grid_est_l*.u_ram     | 4     | x 250.1 to 349.2 | 7    | 61   | 4     | 81.6   | 89.4 / 131.4  | 0/14/9/38/0/39/0     | 7.77 / 8   | 5.77        | 9.5 / 51.9  |
|     | wd_in                          |       | y 100.6 to 142.6 |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 9   | u_error.sum_write_data         | 64    | x 264.9 to 281.1 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 37.0 to 54.0   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 10  | u_grid.u_grid_sum_l*.u_ram     | 4     | x 250.1 to 349.2 | 9    | 64   | 4     | 92.2   | 91.4 / 102.6  | 0/9/21/32/1/37/0     | 4.98 / 6   | 2.98        | 13.8 / 63.4 |
|     | wd_in                          |       | y 2.2 to 44.2    |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| Latency: part of the sample to RB sum figure of the observation stream.                                                                                                        |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+

Rows 2 to 4 and 6 are loaded through arithmetic, so their wire columns count
only the wire up to the first gate (section 2). The equalizer registers of
rows 2 and 3 stand in the lane 2 and lane 3 columns, west of the back end. The
write data of the grid macros in rows 8 and 10 carries 5.77 and 2.98 hold
buffers a bit, which the macros' 50 ps input hold at FF calls for, with the
grid macros clocked from 9.0 ps to 20.1 ps after the register mean at SS
(``make sram-windows``).

8 Grid reads
============

A host read of a grid word is served by ``u_grid`` from one of the eight grid
macros. The word is taken into the core-side register ``grid_data_q`` of
``u_cdc``, moved into the fabric-side register ``grid_word`` when the
acknowledge toggle arrives (specification, section 8), and driven to
``ahb_hrdata`` through the register file's read multiplexer, which selects one
half. ``u_ahb`` holds no register on the read data. The following table gives
the read path in run 61.

..  table grid_read

+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per     | Layers               | Repeaters  | Hold        | Gap mean /  |
|     |                                |       |                  |      |      | per   | (um)   | bit, mean /  | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)    |
|     |                                |       |                  |      |      | bit   |        | max (um)     | (%)                  | mean / max | bit, mean   |             |
+=====+================================+=======+==================+======+======+=======+========+==============+======================+============+=============+=============+
| 1   | u_grid.u_grid_est_l*.u_ram,    | 8     | x 250.1 to 349.2 |      |      |       |        |              |                      |            |             |             |
|     | u_grid.u_grid_sum_l*.u_ram     |       | y 2.2 to 142.6   |      |      |       |        |              |                      |            |             |             |
|     | rd_out                         |       |                  |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 2   | u_cdc.grid_data_q              | 64    | x 273.7 to 290.5 | 1    | 512  | 0.12  | 149.8  | 88.1 / 197.7 | 0/10/13/21/23/32/1   | 0.42 / 1   | 0.00        | 18.0 / 98.7 |
|     |                                |       | y 24.8 to 92.1   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 3   | u_cdc.grid_word                | 64    | x 275.1 to 292.1 | 2    | 64   | 1     | 15.2   | 6.7 / 41.2   | 0/33/58/9/0/0/0      | 0.00 / 0   | 0.00        | 1.0 / 14.8  |
|     |                                |       | y 27.3 to 90.5   |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| 4   | ahb_hrdata[31:0] pins          | 32    | x 275.3 to 305.9 | 3    | 64   | 0.5   | 99.6   | 99.8 / 167.2 | 0/10/43/15/26/5/0    | 3.06 / 4   | 0.00        | 10.7 / 78.0 |
|     |                                |       | y 0.0 to 0.1     |      |      |       |        |              |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                                |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+-------------+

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
